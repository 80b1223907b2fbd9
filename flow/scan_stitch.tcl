# Scan stitching

# Read the shift constraints
# In shift mode the scan enable and the BIST selects are free, so repair sees every scan link and the
# nets that the functional case analysis holds constant.
set mode shift
set design_db $::env(LAYOUT)/place.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_common.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set start [clock seconds]

# Free the nets kept from repair
# The write-back links are kept unbuffered, but stitching moves the second stage's scan inputs off them.
# They are kept again before the links are repaired.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
}

# Collect the scan flops by clock domain
# The reset synchronizers' flops stay out of the chains because test mode takes the synchronized
# resets straight from their ports, so their flops are unobservable there. The TAP flops that trst_n
# clears stay out because they are DFFASRHQNx1, which has no scan twin, and trst_n holds them cleared
# while the chains shift.
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFL* $master]} {
    error "$name is a falling-edge scan flop, which the chains do not take"
  }
  if {[string match SDFH* $master]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend flops [list $name [clock_root $inst] $x $y]
    continue
  }
  if {[string match DFFASRHQN* $master] && [under_path $inst $::env(TAP_INSTANCE)]} {
    incr kept
  } elseif {[string match DFF* $master]} {
    if {![scan_exempt $inst]} {
      error "$name ($master) is neither a scan flop nor exempt"
    }
    incr kept
  }
}
set flop_count [llength $flops]
puts "Scan flops: $flop_count, exempt flops kept: $kept"

# Order each domain along the serpentine
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set order [serpentine $flops $core_y [strip_height $block $flop_count]]

# Run each domain from the end of the one before
# Each domain runs in the direction whose start lies nearer the previous end, or nearer scan_in[0].
set scan_clock $::env(SCAN_CLOCK)
set domains [domain_order $order $scan_clock]
set pin [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set end_x [expr {[$pin xMin] / double($dbu)}]
set end_y [expr {[$pin yMin] / double($dbu)}]
set sequence {}
set stages {}
foreach domain $domains {
  set members [dict get $order $domain]
  lassign [lrange [lindex $members 0] 3 4] head_x head_y
  lassign [lrange [lindex $members end] 3 4] tail_x tail_y
  if {abs($tail_x - $end_x) + abs($tail_y - $end_y) < abs($head_x - $end_x) + abs($head_y - $end_y)} {
    set members [lreverse $members]
  }
  lassign [lrange [lindex $members end] 3 4] end_x end_y
  puts "Domain $domain: [llength $members] flops"

  set members [follow_first_stages $members $domain stages]
  foreach member $members {
    lappend sequence [linsert $member 1 $domain]
  }
}

# Cut the sequence into equal runs
set chain_count [chain_count $block]
set ends [run_ends $flop_count $chain_count]
set sequence [keep_off_first_stages $sequence $ends $stages]

# Find the nets to reuse
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  error "no scan enable net $::env(SCAN_ENABLE)"
}
set latch_master [[ord::get_db] findMaster $::env(LOCKUP_LATCH)]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach domain $domains {
  dict set clock_nets $domain [[$block findBTerm $domain] getNet]
}

# Stitch each chain
set record [open $::env(LAYOUT)/stitch_chains.tsv w]
puts $record "chain\tposition\tinstance\tmaster\tdomain\tx_um\ty_um"
set first 0
set latch_count 0
set ties {}
set total_wire 0.0
set longest_link 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [lindex $ends $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domain ""
  set position 0
  set wire 0.0
  set changes {}
  set x_previous ""

  # End the chain nearer its scan output
  # Outside shift, scan_in and scan_out are timed at half the core clock's period. The output is the
  # tighter end, because the last flop drives it beside its own loads, while the input has a strong
  # port driver. A chain turns round only if it still ends in the scan ports' domain, and a reversed
  # chain puts each synchronizer's first stage back ahead of its second.
  set run [lrange $sequence $first $last]
  if {[lindex $run end 1] ne $scan_clock} {
    error "chain $chain ends in domain [lindex $run end 1], not $scan_clock"
  }
  set pin [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [expr {[$pin xMin] / double($dbu)}]
  set pin_y [expr {[$pin yMin] / double($dbu)}]
  lassign [lrange [lindex $run 0] 4 5] head_x head_y
  lassign [lrange [lindex $run end] 4 5] tail_x tail_y
  if {[lindex $run 0 1] eq $scan_clock &&
      abs($head_x - $pin_x) + abs($head_y - $pin_y) < abs($tail_x - $pin_x) + abs($tail_y - $pin_y)} {
    set run [lreverse $run]
    for {set index 1} {$index < [llength $run]} {incr index} {
      if {[second_stage [lindex $run $index 0]] ne ""} {
        set stage [lindex $run $index]
        set run [lreplace $run $index $index]
        set run [linsert $run [expr {$index - 1}] $stage]
      }
    }
  }

  set run [end_on_light_flop $run $chain $stages $scan_clock]

  foreach element $run {
    lassign $element name flop_domain strip along x y
    set inst [$block findInst $name]

    # Lock the link into the next domain
    # The latch is transparent while the launching clock is low, so it holds the launched bit
    # through the high phase and the capturing flop takes it at the next rising edge.
    if {$domain ne "" && $flop_domain ne $domain} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$latch_count]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [dict get $clock_nets $domain]
      set net [odb::dbNet_create $block scan_lockup_${latch_count}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[[$block findInst $previous] getLocation]
      $latch setPlacementStatus PLACED
      puts $record "$chain\t$position\tscan_lockup_$latch_count\t[$latch_master getName]\t$domain\t\t"
      lappend changes "$domain>$flop_domain"
      incr latch_count
    }

    # Join the flop's scan input
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst QN]
    incr position
    record_flop $record $chain $position $inst $flop_domain $x $y
    if {$x_previous ne ""} {
      set link [expr {abs($x - $x_previous) + abs($y - $y_previous)}]
      set wire [expr {$wire + $link}]
      set longest_link [expr {max($longest_link, $link)}]
    }
    set x_previous $x
    set y_previous $y
    set domain $flop_domain
    set previous $name
  }

  # Drive the scan output
  # The RTL ties scan_out low through a port buffer, whose input now takes the chain.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  lassign [net_driver $out_net] kind term
  set joined 0
  for {set depth 0} {$depth < 16 && $kind eq "cell"} {incr depth} {
    set cell [$term getInst]
    set master [[$cell getMaster] getName]
    if {[string match TIE* $master]} {
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
      $term disconnect
      dict set ties [$cell getName] 1
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out_net
      $buffer setLocation {*}[$cell getLocation]
      $buffer setPlacementStatus PLACED
      set joined 1
      break
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set input [$cell findITerm A]
    lassign [net_driver [$input getNet]] source_kind source_term
    if {$source_kind eq "cell" && [string match TIE* [[[$source_term getInst] getMaster] getName]]} {
      dict set ties [[$source_term getInst] getName] 1
      $input disconnect
      $input connect $net
      set joined 1
      break
    }
    set out_net [$input getNet]
    lassign [net_driver $out_net] kind term
  }
  if {!$joined} {
    error "scan_out\[$chain\] is not tied low behind buffers, so it cannot take chain $chain"
  }
  set total_wire [expr {$total_wire + $wire}]
  set crossings [expr {[llength $changes] ? " ([join $changes {, }])" : ""}]
  puts [format "Chain %2d: %d flops, %d domain changes%s, %.0f um of links" $chain $position \
    [llength $changes] $crossings $wire]
  set first [expr {$last + 1}]
}
close $record
puts [format "Stitched %d chains with %d lockup latches, %.0f um of links, longest %.1f um" \
  $chain_count $latch_count $total_wire $longest_link]

# Keep the lockup latches as they are
# Repair after the clock tree would otherwise resize them.
if {$latch_count} {
  set_dont_touch [get_cells scan_lockup_*]
}

# Remove the tie cells left without loads
set removed 0
foreach name [dict keys $ties] {
  set tie [$block findInst $name]
  set net NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
    continue
  }
  odb::dbInst_destroy $tie
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "Removed $removed tie cells"
puts "Stitching done after [expr {[clock seconds] - $start}] s"

# Buffer each scan input at its pin
# A scan input's net runs to the first flop of its chain, which can stand far from the pin. A buffer at
# the pin gives the port one known load, as the other inputs have.
set scan_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu) + 3.0}]]
  lappend scan_buffers [insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -location $location -buffer_name scan_in_buffer_$chain -net_name scan_in_$chain]
}
set_dont_touch $scan_buffers
puts "Buffered [llength $scan_buffers] scan inputs at their pins"

# Repair the new links
foreach net $kept_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
puts "Repair done after [expr {[clock seconds] - $start}] s"

# Check the scan enable tree
set enable_nets [dict create [$scan_enable getName] 0]
set pending [list $scan_enable 0]
set enable_buffers 0
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      set next [[$cell findITerm Y] getNet]
      if {$next ne "NULL" && ![dict exists $enable_nets [$next getName]]} {
        set parity [expr {$inverted ^ [string match INV* $master]}]
        dict set enable_nets [$next getName] $parity
        lappend pending $next $parity
        incr enable_buffers
      }
    }
  }
}
set loose 0
set widest 0
foreach name [dict keys $enable_nets] {
  set loads [llength [[$block findNet $name] getITerms]]
  if {$name ne [$scan_enable getName]} {
    incr loads -1
  }
  set widest [expr {max($widest, $loads)}]
}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} {
    continue
  }
  incr gates [string match ICG* $master]
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]] || [dict get $enable_nets [$net getName]]} {
    incr loose
  }
}
puts "Scan enable tree: $enable_buffers buffers, at most $widest loads a net, $flop_count flops and $gates clock gates"
if {$loose} {
  error "$loose scan flops or clock gates take SE from outside the $::env(SCAN_ENABLE) tree"
}
if {$enable_buffers == 0} {
  error "the scan enable has no buffer tree"
}

# Legalize the new cells
detailed_placement
check_placement -verbose
global_connect
puts "Detailed placement done after [expr {[clock seconds] - $start}] s"

# Save the stitched layout and its netlist
write_db $layout/stitch.odb
write_def $layout/stitch.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $layout/stitch.v
exit
