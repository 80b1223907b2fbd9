# Clock tree

set design_db $::env(CTS_INPUT)
set modes $::env(REPAIR_MODES)
set corners {slow fast}
source [file dirname [info script]]/backend_setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set start [clock seconds]

# Keep the write-back links as placed
# Each runs from an INVx4 in the first fence through a repeater in two channels.
set links 0
foreach inst [[[$block findRegion WB1] getGroups] getInsts] {
  if {[[$inst getMaster] getName] ne "INVx4_ASAP7_75t_R"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  while {$net ne ""} {
    $net setDoNotTouch 1
    incr links
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match wb_link_* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
}
puts "Kept $links pieces of the write-back links from repair"

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5

# Take the macros' clock gates off the clock
# The tree builder would give the macros a tree of their own, clocked well before the registers. Each
# macro's gate is hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate {}
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
    error "no clock gate drives the clock pin of [$inst getName]"
  }
  dict set macro_clocks $inst $gate
  [$gate findITerm CLK] disconnect
}
puts "Took [dict size $macro_clocks] macro clock gates off the tree"

# Build the trees of clk, pclk and tck
# LVT buffers keep the insertion delay, and with it the derated skew, below that of an RVT tree.
set clock_buffers [lmap size {4 6f 12f 16f 24} {string cat BUFx$size _ASAP7_75t_L}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none
puts "Clock tree done after [expr {[clock seconds] - $start}] s"

# Buffer clk at its port
# The tree's root stands near the middle of the core, about 80 um from the port, and that wire was the
# port's load. A timing view lumps it into the pin's capacitance, so the chip's driver read it about 2 ps
# slower into the view than into the wire, and every arc of the view carried the difference. A buffer at
# the port leaves the pin a short wire, as the delay chains of pclk and tck do.
set port [$block findBTerm clk]
lassign [[$port getBBox] ll] x y
insert_buffer -net clk -buffer_cell BUFx12f_ASAP7_75t_L \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.0}]] \
  -buffer_name clk_port -net_name clk_port

# Clock the TAP's update flops from an early level of the tck tree
# The instruction register, RUN and the BIST mask load at the falling edge of tck through the inverter
# that synthesis put ahead of them, and the tree builder hangs that inverter below a leaf like any sink.
# At SS the tree's buffers pass the falling edge some 25 ps after the rising one and the inverter adds
# about 20 ps, so from a leaf the 17 flops stand about 42 ps after tck's mean arrival, over the 30 ps bound
# of the port registers, which trst_n reaches. The inverter takes its input one level up instead, ahead
# of the leaf buffer, and a clock buffer's threshold and a drive of four keep its edge as sharp as the
# leaves'.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}
set update_flops {}
set update_inverters {}
foreach inst [$block getInsts] {
  if {![regexp {^u_tap_controller\.(instruction|run_q|mask_q)} [$inst getName]]
      || ![regexp {^DFF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  while {$driver ne {} && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver eq {} || ![regexp {^(CK)?INV} [[$driver getMaster] getName]]} {
    error "no clock inverter ahead of [$inst getName]"
  }
  lappend update_flops $inst
  dict incr update_inverters [$driver getName]
}
if {[llength $update_flops] != 17} {
  error "expected 17 TAP update flops, found [llength $update_flops]"
}

# Gather the 17 flops on one inverter
# The tree builder splits a clock inverter's sinks between clones of it. The first inverter keeps them
# all, and the clones and any buffers below them are removed.
set update_inverter {}
foreach name [dict keys $update_inverters] {
  if {![string match clone_* $name]} {
    set update_inverter [$block findInst $name]
  }
}
if {$update_inverter eq {}} {
  error "no synthesized inverter among $update_inverters"
}
set update_net [[$update_inverter findITerm Y] getNet]
foreach inst $update_flops {
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne $update_net} {
    $clock_pin disconnect
    $clock_pin connect $update_net
  }
}
set removed 1
while {$removed} {
  set dead {}
  foreach inst [$block getInsts] {
    if {$inst eq $update_inverter || ![regexp {^(clone_|clkbuf)} [$inst getName]]
        || ![regexp {^(BUF|(CK)?INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL" || ([llength [$output_net getITerms]] == 1 && ![llength [$output_net getBTerms]])} {
      lappend dead $inst
    }
  }
  foreach inst $dead {
    set output_net [[$inst findITerm Y] getNet]
    puts "TAP update clock: removed [$inst getName], which drives nothing now"
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
  }
  set removed [llength $dead]
}
$update_inverter swapMaster [[ord::get_db] findMaster $::env(UPDATE_CLOCK_INVERTER)]
set input [$update_inverter findITerm A]
set leaf_net [$input getNet]
set leaf_buffer [net_driver $leaf_net]
if {$leaf_buffer eq {} || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
  error "the TAP's clock inverter hangs on [$leaf_net getName], which no tree buffer drives"
}
set upper_net [[$leaf_buffer findITerm A] getNet]
$input disconnect
$input connect $upper_net
puts "TAP update clock: [$update_inverter getName] as $::env(UPDATE_CLOCK_INVERTER) takes tck from\
  [$upper_net getName], ahead of [$leaf_buffer getName]"

# Measure a clock's register leaves
# The mean is taken as the port budgets take it, over edge-triggered registers alone.
estimate_parasitics -placement
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set total [expr {$total + [arrival $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}
set core_mean [mean_arrival clk]
puts [format "Mean arrival of clk %.1f ps, pclk %.1f ps, tck %.1f ps" $core_mean [mean_arrival pclk] [mean_arrival tck]]

# Delay pclk and tck to the core tree
# In scan shift the three clocks come from one tester clock, in phase, and every path between the
# domains has a hold check. A chain of buffers at each slow clock's port brings its leaves to the core
# clock's mean, which saves a hold buffer on each of those paths. Elsewhere these clocks are
# asynchronous to the core, so their latency costs nothing.
set delay_buffer BUFx2_ASAP7_75t_R
foreach clock {pclk tck} {
  set port [$block findBTerm $clock]
  lassign [[$port getBBox] ll] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.0}]]
  set added 0
  while {[mean_arrival $clock] < $core_mean - $::env(CLOCK_BALANCE_WINDOW)} {
    insert_buffer -net $clock -buffer_cell $delay_buffer -location $location \
      -buffer_name ${clock}_delay -net_name ${clock}_delayed
    estimate_parasitics -placement
    incr added
  }
  puts [format "Delayed %s by %d buffers to %.1f ps" $clock $added [mean_arrival $clock]]
}

# List the upright nets of the register tree
# Only buffers and inverters are followed from the port, so that no net behind a clock gate is
# chosen, and only nets with the port's polarity are kept.
set tree_nets {}
set queue [list [list [$block findNet clk] 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  if {!$inverted} {
    lappend tree_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] kind]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
      }
    }
  }
}

# Find where a net is driven
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the clock input of a tree cell
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Tell whether a net lies under a tree cell
proc lies_under {net inst} {
  for {set level 0} {$level < 50} {incr level} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver getInst]
    if {$cell eq $inst} {
      return 1
    }
    if {![regexp {^(BUF|INV|ICG)} [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[clock_input $cell] getNet]
  }
  return 0
}

# Find the clock pins of the registers by name
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [string map {\\ {}} [get_full_name [get_property $pin instance]]] $pin
}

# Read a pin's clock arrival at one corner
proc corner_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene func_$corner -digits 3 $pin}
  regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late
  return $late
}

# Measure a group of clock sinks
# Returns the mean and earliest arrival at each corner, and the worst slew.
proc sink_arrivals {pins} {
  set found {}
  foreach corner {slow fast} {
    set times [lmap pin $pins {corner_arrival $pin $corner}]
    lappend found [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times]
  }
  lappend found [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
  return $found
}

# Judge a tree cell's place
# Targets and floors are given for the slow corner and, where the fast one counts too, for that. A miss
# at the fast corner is scaled by the ratio of the corners' delays. A sink earlier than the floor or an
# edge slower than the tree's aim costs far more than a miss of the target, so that a pairing that
# breaks either is kept only where every pairing does.
proc hang_gap {pins targets floors distance} {
  lassign [sink_arrivals $pins] slow_mean slow_earliest fast_mean fast_earliest slew
  lassign $targets slow_target fast_target
  lassign $floors slow_floor fast_floor
  set gap [expr {abs($slow_mean - $slow_target) + 0.05 * $distance}]
  set penalty [expr {max(0.0, $slow_floor - $slow_earliest) + max(0.0, $slew - $::env(CTS_MAX_SLEW))}]
  if {$fast_target ne ""} {
    set gap [expr {$gap + abs($fast_mean - $fast_target) * $slow_target / $fast_target}]
    set penalty [expr {$penalty + max(0.0, $fast_floor - $fast_earliest)}]
  }
  return [expr {$gap + 1000.0 * $penalty}]
}

# Hang a tree cell where its sinks meet a target
# The tree's levels lie about 50 ps apart, so the cell's size takes up the rest: every pairing of a
# nearby tree net and a size is ranked by its expected arrival, and the best few are measured. A cell
# that hangs on the tree already keeps its place unless a pairing measures better.
proc hang {inst sizes pins targets {floors {-1e30 -1e30}} {reach 120.0}} {
  global dbu tree_nets
  set tries 8
  set input [clock_input $inst]
  set input_pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
  lassign [$inst getLocation] x y

  # Find the tree nets within reach
  set nearest ""
  set nearest_distance 1e30
  set reachable {}
  foreach net $tree_nets {
    set driver [driver_of $net]
    if {$driver eq "" || [lies_under $net $inst]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    if {$distance <= $reach} {
      set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      dict set reachable $net [list [expr {[arrival $driver_pin] + 0.25 * $distance}] $distance]
    }
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {![dict size $reachable]} {
    error "no tree net within $reach um of [$inst getName]"
  }

  # Start from the present place, or from the nearest net
  set home [$input getNet]
  set home_master [$inst getMaster]
  if {$home eq "NULL"} {
    set home $nearest
    $input connect $home
  }
  set best [list $home $home_master]
  set home_distance 0.0
  if {[dict exists $reachable $home]} {
    set home_distance [lindex [dict get $reachable $home] 1]
  }
  estimate_parasitics -placement
  set best_gap [hang_gap $pins $targets $floors $home_distance]

  # Measure each size on the present net
  # A size whose edge at the sinks is slower than the tree's aim is left out.
  set delays {}
  foreach size $sizes {
    $inst swapMaster $size
    estimate_parasitics -placement
    lassign [sink_arrivals $pins] mean earliest fast_mean fast_earliest slew
    if {$slew <= $::env(CTS_MAX_SLEW)} {
      dict set delays $size [expr {$mean - [arrival $input_pin]}]
    }
  }

  # Rank each pairing by its expected arrival
  # A far net costs a little, for its longer wire.
  set ranked {}
  dict for {net found} $reachable {
    lassign $found net_arrival distance
    dict for {size delay} $delays {
      lappend ranked [list [expr {abs($net_arrival + $delay - [lindex $targets 0]) + 0.05 * $distance}] $net $size]
    }
  }

  # Keep the pairing that measures best
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
    lassign $candidate guess net size
    $inst swapMaster $size
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set gap [hang_gap $pins $targets $floors [lindex [dict get $reachable $net] 1]]
    if {$gap < $best_gap} {
      set best [list $net $size]
      set best_gap $gap
    }
  }
  lassign $best net size
  $inst swapMaster $size
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  return $best
}

# Measure the leaves' mean at one corner
proc corner_mean {corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      set total [expr {$total + [corner_arrival $pin $corner]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Find each macro's input registers
# They drive its pins directly or through an inverter or a mux.
proc input_registers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      continue
    }
    set cell [$driver getInst]
    if {[regexp {^(S?DF|DL)} [[$cell getMaster] getName]]} {
      dict set found $cell 1
      continue
    }
    foreach input [$cell getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || [set source [driver_of [$input getNet]]] eq ""} {
        continue
      }
      if {[regexp {^(S?DF|DL)} [[[$source getInst] getMaster] getName]]} {
        dict set found [$source getInst] 1
      }
    }
  }
  return [dict keys $found]
}

# Hang each macro's clock gate on the register tree
# Each gate stands beside its macro's clock pin, and the macro's clock is aimed MACRO_CLOCK_LEAD_FAST
# ahead of the mean arrival at its own input registers at FF, where the macro's input hold is checked,
# and as large a share of the slow corner's insertion delay there.
set gate_sizes [lmap name $::env(MACRO_GATE_CELLS) {[ord::get_db] findMaster $name}]
set fast_mean [corner_mean fast]

# Read the corrections of the aim
# The stage estimates the tree's wires, and extraction after routing reads each macro's lead apart from
# the aim. A table of corrections, measured on a routed pass of the same floorplan, moves each macro's
# aim by the lead that the extracted layout lacked there.
set lead_corrections [dict create]
if {$::env(MACRO_LEAD_CORRECTIONS) ne ""} {
  set table [open $::env(MACRO_LEAD_CORRECTIONS)]
  foreach line [split [read $table] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\t(-?[0-9.]+)$} $line -> name correction] || [$block findInst $name] eq "NULL"} {
      error "unparsed line in $::env(MACRO_LEAD_CORRECTIONS): $line"
    }
    dict set lead_corrections $name $correction
  }
  close $table
  if {[dict size $lead_corrections] != [dict size $macro_clocks]} {
    error "$::env(MACRO_LEAD_CORRECTIONS) corrects [dict size $lead_corrections] macros, not [dict size $macro_clocks]"
  }
}
proc macro_lead {inst} {
  global lead_corrections
  if {![dict exists $lead_corrections [$inst getName]]} {
    return $::env(MACRO_CLOCK_LEAD_FAST)
  }
  return [expr {$::env(MACRO_CLOCK_LEAD_FAST) + [dict get $lead_corrections [$inst getName]]}]
}
set macro_targets {}
foreach inst [dict keys $macro_clocks] {
  set gate [dict get $macro_clocks $inst]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - round(($::env(MACRO_HALO) + 1.5) * $dbu)}]
  } else {
    set x [expr {[$macro_box xMax] + round(($::env(MACRO_HALO) + 0.5) * $dbu)}]
  }

  # Aim at the input registers' mean
  set registers [input_registers $inst]
  if {![llength $registers]} {
    error "no input registers found at [$inst getName]"
  }
  set pins [lmap register $registers {dict get $register_pins [string map {\\ {}} [$register getName]]}]
  lassign [sink_arrivals $pins] registers_mean registers_earliest registers_fast_mean
  set aim [macro_lead $inst]
  set targets [list [expr {$registers_mean - $aim * $core_mean / $fast_mean}] \
    [expr {$registers_fast_mean - $aim}]]
  dict set macro_targets $inst [list [llength $registers] $registers_mean $registers_fast_mean $targets]

  # Move the gate to the pin
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
  hang $gate $gate_sizes [list [get_pins [$inst getName]/clk]] $targets
}

# Settle the macro gates
# Macros that share a tree net load it for each other, so each gate is hung once more.
foreach inst [dict keys $macro_clocks] {
  set gate [dict get $macro_clocks $inst]
  set targets [lindex [dict get $macro_targets $inst] 3]
  lassign [hang $gate $gate_sizes [list [get_pins [$inst getName]/clk]] $targets] net size
  puts [format "  %-45s from %s through %s" [$inst getName] [$net getName] [$size getName]]
}

# Feed the gates that fall short from further up the tree
# Near some macros no tree net within the usual reach arrives early enough for the gate's delay. Such a
# gate takes its clock through a buffer of its own, which may reach as far as MACRO_FEED_REACH, and the
# buffer is kept only where it brings the macro nearer its targets.
set feed_sizes [lmap size {6f 12f 16f} {[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L}]
foreach inst [dict keys $macro_clocks] {
  set gate [dict get $macro_clocks $inst]
  set pin [get_pins [$inst getName]/clk]
  lassign [dict get $macro_targets $inst] count registers_mean registers_fast_mean targets
  set lead [expr {$registers_fast_mean - [corner_arrival $pin fast]}]
  if {$lead >= [macro_lead $inst] - $::env(MACRO_LEAD_TOLERANCE)} {
    continue
  }
  set gate_input [$gate findITerm CLK]
  set home [$gate_input getNet]
  set before [hang_gap [list $pin] $targets {-1e30 -1e30} 0.0]
  set name [string map {. _} [$inst getName]]_clock_feed
  set buffer [odb::dbInst_create $block [lindex $feed_sizes end] $name]
  lassign [$gate getLocation] x y
  $buffer setLocation $x [expr {$y + round(0.27 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block ${name}_net]
  $feed_net setSigType CLOCK
  [$buffer findITerm Y] connect $feed_net
  $gate_input disconnect
  $gate_input connect $feed_net
  lassign [hang $buffer $feed_sizes [list $pin] $targets {-1e30 -1e30} $::env(MACRO_FEED_REACH)] net size
  set after [hang_gap [list $pin] $targets {-1e30 -1e30} 0.0]
  set fed_lead [expr {$registers_fast_mean - [corner_arrival $pin fast]}]
  if {$after < $before} {
    puts [format "  %-45s fed from %s through %s, lead at FF %.1f ps, was %.1f ps" [$inst getName] [$net getName] \
      [$size getName] $fed_lead $lead]
  } else {
    $gate_input disconnect
    $gate_input connect $home
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $feed_net
    estimate_parasitics -placement
    puts [format "  %-45s keeps its place, lead at FF %.1f ps (%.1f ps through a feed buffer)" [$inst getName] $lead $fed_lead]
  }
}

# Check the macros' lead
estimate_parasitics -placement
set core_mean [mean_arrival clk]
foreach inst [dict keys $macro_clocks] {
  set pin [get_pins [$inst getName]/clk]
  lassign [dict get $macro_targets $inst] count registers_mean registers_fast_mean
  puts [format "  %-45s clock %.1f ps, %.1f ps (fast %.1f ps) ahead of its %d input registers, %.1f ps ahead of the leaves, slew %.1f ps" \
    [$inst getName] [arrival $pin] [expr {$registers_mean - [arrival $pin]}] \
    [expr {$registers_fast_mean - [corner_arrival $pin fast]}] $count \
    [expr {$core_mean - [arrival $pin]}] [get_property $pin slew_max_rise]]
}

# Find the registers that an input port feeds through buffers alone
proc port_fed_registers {} {
  global block
  set found {}
  foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} {
      continue
    }
    set pending [list [$term getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^S?DF} $master] && [[$iterm getMTerm] getName] eq "D"} {
          dict set found $inst 1
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# Clock the input port registers early
# An input's hold check sets its budget, taken at an early-derated register near the mean, against the
# late-derated clock of its port register, and the 5% derates alone leave about 14 ps to cover at FF
# beside the uncertainty and the hold time. Each tree leaf that clocks registers fed straight from a
# port is hung PORT_REGISTER_LEAD ahead of the mean, and none of them may fall further ahead than the
# port registers' skew bound less PORT_SKEW_GUARD. Where a leaf also clocks other registers, the port
# registers get a buffer of their own beside them. Registers behind a clock gate keep their clock.
set core_mean [mean_arrival clk]
set fast_core_mean [corner_mean fast]
set port_targets [list [expr {$core_mean - $::env(PORT_REGISTER_LEAD)}] \
  [expr {$fast_core_mean - $::env(PORT_REGISTER_LEAD) * $fast_core_mean / $core_mean}]]
set port_floors [list [expr {$core_mean - $::env(CTS_MAX_SKEW) + $::env(PORT_SKEW_GUARD)}] \
  [expr {$fast_core_mean - $::env(CTS_MAX_SKEW) + $::env(PORT_SKEW_GUARD)}]]
set leaves {}
foreach register [port_fed_registers] {
  set net [[$register findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] || [lsearch -exact $tree_nets $net] < 0} {
    continue
  }
  dict lappend leaves [$driver getInst] $register
}
set leaf_sizes [lmap size {4 6f 8 12f 16f} {[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L}]

# Hang a leaf's registers at a target, on a buffer of their own where the leaf clocks others too
proc hang_registers {leaf registers targets floors suffix} {
  global block register_pins leaf_sizes
  set net [[$leaf findITerm Y] getNet]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set split 0
  if {[llength $sinks] != [llength $registers]} {
    set x 0
    set y 0
    foreach register $registers {
      lassign [$register getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    set name [$leaf getName]_$suffix
    set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_buffer]
    $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block $name]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    foreach register $registers {
      set clock_pin [$register findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $buffer_net
    }
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set leaf $buffer
    set split 1
  }
  set pins [lmap register $registers {dict get $register_pins [string map {\\ {}} [$register getName]]}]
  hang $leaf $leaf_sizes $pins $targets $floors
  return $split
}

set split 0
dict for {leaf registers} $leaves {
  incr split [hang_registers $leaf $registers $port_targets $port_floors port]
}

# Bring late registers on other port paths back to the mean
# Registers behind a port's logic count against the same skew bound as those fed straight from a port,
# and a leaf that stands late under a loaded branch (the one that also clocks bank a1's input registers
# stood 30 ps after the mean) would take them over it. Those more than the bound less PORT_SKEW_GUARD
# after the mean are hung at the mean, on a buffer of their own where the leaf clocks others too.
source [file dirname [info script]]/port_registers.tcl
estimate_parasitics -placement
set core_mean [mean_arrival clk]
set late_limit [expr {$core_mean + $::env(CTS_MAX_SKEW) - $::env(PORT_SKEW_GUARD)}]
set fed {}
dict for {leaf registers} $leaves {
  foreach register $registers {
    dict set fed [$register getName] 1
  }
}
set late_leaves {}
foreach name [port_registers] {
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    set register [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$register eq "NULL" || [dict exists $fed [$register getName]] || ![dict exists $register_pins $name]} {
    continue
  }
  if {[arrival [dict get $register_pins $name]] <= $late_limit} {
    continue
  }
  set net [[$register findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] || [lsearch -exact $tree_nets $net] < 0} {
    continue
  }
  dict lappend late_leaves [$driver getInst] $register
}
set mean_targets [list $core_mean [corner_mean fast]]
dict for {leaf registers} $late_leaves {
  incr split [hang_registers $leaf $registers $mean_targets $port_floors late]
  foreach register $registers {
    dict lappend leaves $leaf $register
  }
}
puts "Late port registers: [llength [concat {*}[dict values $late_leaves]]] on [dict size $late_leaves] leaves hung at the mean"
estimate_parasitics -placement
set core_mean [mean_arrival clk]
set offsets {}
dict for {leaf registers} $leaves {
  foreach register $registers {
    lappend offsets [expr {[arrival [dict get $register_pins [string map {\\ {}} [$register getName]]]] - $core_mean}]
  }
}
puts [format "Port registers: %d on %d leaves (%d split off), %.1f to %.1f ps from the mean" \
  [llength $offsets] [dict size $leaves] $split [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
report_clock_skew -digits 1

# Order the scan chains by clock leaf
source [file dirname [info script]]/scan_order.tcl

# Budget the ports from the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Report the tree's timing
puts "Timing after the clock tree, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup and hold
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
puts "Repair done after [expr {[clock seconds] - $start}] s"

# Legalize the placement
detailed_placement
check_placement -verbose
puts "Detailed placement done after [expr {[clock seconds] - $start}] s"

# Report the repaired timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Save the tree
write_db $layout/cts.odb
write_def $layout/cts.def
exit
