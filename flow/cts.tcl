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

# Take the macros off the clock
# The tree builder would give the macros a tree of their own, clocked well before the registers.
# They are hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set macro_clocks $inst [$pin getNet]
    $pin disconnect
  }
}
puts "Took [dict size $macro_clocks] macro clock pins off the tree"

# Build the trees of clk, pclk and tck
# LVT buffers keep the insertion delay, and with it the derated skew, below that of an RVT tree.
set clock_buffers [lmap size {4 6f 12f 16f 24} {string cat BUFx$size _ASAP7_75t_L}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none
puts "Clock tree done after [expr {[clock seconds] - $start}] s"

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

# Hang each macro on the register tree
# Each macro gets a buffer of its own beside its clock pin. The tree's levels lie about 50 ps apart,
# so the buffer's size takes up the rest: every pairing of a nearby tree net and a size is ranked by
# its expected arrival, and the best few are measured.
set target [expr {$core_mean - $::env(MACRO_CLOCK_LEAD)}]
set sizes [lmap size {4 6f 8 12f} {[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L}]
set reach 120.0
set tries 8
foreach inst [dict keys $macro_clocks] {
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
  } else {
    set x [expr {[$macro_box xMax] + round(($::env(MACRO_HALO) + 0.5) * $dbu)}]
  }

  # Place the buffer at the pin
  set name [string map {. _} [$inst getName]]_clock
  # The buffer and its net take different names, since a name that stands for both is ambiguous in SPEF.
  set buffer [odb::dbInst_create $block [lindex $sizes end] ${name}_buffer]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block $name]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  set input [$buffer findITerm A]
  set input_pin [get_pins ${name}_buffer/A]
  set output_pin [get_pins ${name}_buffer/Y]
  set sta_pin [get_pins [$inst getName]/clk]

  # Find the tree nets within reach
  set nearest ""
  set nearest_distance 1e30
  set reachable {}
  foreach net $tree_nets {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $pin_y)) / double($dbu)}]
    if {$distance <= $reach} {
      set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      dict set reachable $net [list [expr {[arrival $driver_pin] + 0.25 * $distance}] $distance]
    }
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }

  # Measure each size on the nearest net
  # A size whose edge at the pin is slower than the tree's aim is left out.
  $input connect $nearest
  set delays {}
  foreach size $sizes {
    $buffer swapMaster $size
    estimate_parasitics -placement
    if {[get_property $sta_pin slew_max_rise] <= $::env(CTS_MAX_SLEW)} {
      dict set delays $size [expr {[arrival $sta_pin] - [arrival $input_pin]}]
    }
  }
  $input disconnect

  # Rank each pairing by its expected arrival
  set ranked {}
  # A far net costs a little, for its longer wire.
  dict for {net found} $reachable {
    lassign $found net_arrival distance
    dict for {size delay} $delays {
      lappend ranked [list [expr {abs($net_arrival + $delay - $target) + 0.05 * $distance}] $net $size]
    }
  }
  if {![llength $ranked]} {
    error "no tree net within $reach um of [$inst getName]"
  }

  # Keep the pairing that measures best
  set best {}
  set best_gap 1e30
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
    lassign $candidate guess net size
    $buffer swapMaster $size
    $input connect $net
    estimate_parasitics -placement
    set gap [expr {abs([arrival $sta_pin] - $target) + 0.05 * [lindex [dict get $reachable $net] 1]}]
    if {$gap < $best_gap} {
      set best [list $net $size]
      set best_gap $gap
    }
    $input disconnect
  }
  lassign $best net size
  $buffer swapMaster $size
  $input connect $net
  puts [format "  %-45s from %s through %s" [$inst getName] [$net getName] [$size getName]]
}

# Check the macros' lead
estimate_parasitics -placement
foreach inst [dict keys $macro_clocks] {
  set pin [get_pins [$inst getName]/clk]
  puts [format "  %-45s clock %.1f ps, %.1f ps ahead of the leaves, slew %.1f ps" [$inst getName] \
    [arrival $pin] [expr {$core_mean - [arrival $pin]}] [get_property $pin slew_max_rise]]
}
report_clock_skew -digits 1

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
