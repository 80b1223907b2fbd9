# Scan chain order by clock leaf

source [file dirname [info script]]/scan_common.tcl
set scan_clock $::env(SCAN_CLOCK)

# Free the nets and latches kept from repair
# The write-back links and the lockup latches lose or gain scan pins here. Both are kept again before
# the new links are repaired.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
}
set latch_names {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend latch_names [$inst getName]
  }
}
set latches [lmap name [lsort -dictionary $latch_names] {$block findInst $name}]

# Collect the scan flops under their leaves
# A flop's leaf is the tree buffer or clock gate that drives its clock pin.
set flops {}
set leaf_of {}
set place_of {}
set raw_names {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  dict set raw_names [string map {\\ {}} $name] $name
  lassign [net_driver [[$inst findITerm CLK] getNet]] kind term
  if {$kind eq "cell"} {
    dict set leaf_of $name [[$term getInst] getName]
  } else {
    dict set leaf_of $name [$term getName]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict set place_of $name [list $x $y]
  lappend flops [list $name [clock_root $inst] $x $y]
}
set flop_count [llength $flops]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set order [serpentine $flops $core_y [strip_height $block $flop_count]]

# Read a clock pin's late arrival at the fast corner
# The shift scene is used because there the three clocks are in phase.
proc fast_arrival {pin} {
  with_output_to_variable text {report_arrival -scene shift_fast -digits 3 $pin}
  if {![regexp {\(\w+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no arrival at [get_full_name $pin] in scene shift_fast"
  }
  return $late
}

# Measure each leaf's arrival
# Sinks of one leaf lie within a few picoseconds, so four spread over the leaf stand for all.
set groups {}
dict for {domain members} $order {
  set leaves {}
  foreach member $members {
    dict lappend leaves [dict get $leaf_of [lindex $member 0]] $member
  }
  dict set groups $domain $leaves
}
set leaf_arrival {}
dict for {domain leaves} $groups {
  dict for {leaf members} $leaves {
    set step [expr {max(1, [llength $members] / 4)}]
    set times {}
    for {set index 0} {$index < [llength $members]} {incr index $step} {
      lappend times [fast_arrival [get_pins [lindex $members $index 0]/CLK]]
    }
    dict set leaf_arrival $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}
puts "Measured [dict size $leaf_arrival] clock leaves after [expr {[clock seconds] - $start}] s"

# Walk each domain leaf by leaf
# The allowance stays under the 24 ps of the flop's clock to output at FF, less the hold uncertainty,
# the margin and the derate on the two leaves' own branches.
set allowance $::env(SCAN_ORDER_ALLOWANCE)
set weight $::env(SCAN_ORDER_WEIGHT)
set domains [domain_order $order $scan_clock]
set pin [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set end_x [expr {[$pin xMin] / double($dbu)}]
set end_y [expr {[$pin yMin] / double($dbu)}]
set sequence {}
set stages {}
foreach domain $domains {
  set clusters {}
  dict for {leaf members} [dict get $groups $domain] {
    dict set clusters $leaf [list [dict get $leaf_arrival $leaf] $members]
  }
  set members [cluster_walk $clusters $end_x $end_y $allowance $weight]
  lassign [lrange [lindex $members end] 3 4] end_x end_y
  puts "Domain $domain: [llength $members] flops under [dict size $clusters] leaves"
  set members [follow_first_stages $members $domain stages]
  foreach member $members {
    lappend sequence [linsert $member 1 $domain]
  }
}

# Cut the sequence into equal runs
# The chains are not turned round towards their scan outputs, because a reversed run would reverse
# the order of arrivals too.
set chain_count [chain_count $block]
set ends [run_ends $flop_count $chain_count]
set sequence [keep_off_first_stages $sequence $ends $stages]
set runs {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [lindex $ends $chain]
  set run [lrange $sequence $first $last]
  if {[lindex $run end 1] ne $scan_clock} {
    error "chain $chain ends in domain [lindex $run end 1], not $scan_clock"
  }
  lappend runs [end_on_light_flop $run $chain $stages $scan_clock]
  set first [expr {$last + 1}]
}

# Measure an order's links
# A link within one domain counts as late when its capturing leaf's clock arrives more than 8 ps after
# the launching one.
proc link_figures {chains} {
  global leaf_of leaf_arrival place_of
  set links 0
  set across 0
  set late 0
  set wire 0.0
  set across_wire 0.0
  foreach names $chains {
    set previous ""
    foreach name $names {
      if {$previous ne ""} {
        lassign [dict get $place_of $previous] x_previous y_previous
        lassign [dict get $place_of $name] x y
        set link [expr {abs($x - $x_previous) + abs($y - $y_previous)}]
        set wire [expr {$wire + $link}]
        incr links
        set launch [dict get $leaf_of $previous]
        set capture [dict get $leaf_of $name]
        if {$launch ne $capture} {
          incr across
          set across_wire [expr {$across_wire + $link}]
          if {[dict get $leaf_arrival $capture] - [dict get $leaf_arrival $launch] > 8.0} {
            incr late
          }
        }
      }
      set previous $name
    }
  }
  return [format "%d links, %d across leaves (%.0f um), %d later by over 8 ps, %.0f um in all" \
    $links $across $across_wire $late $wire]
}

# Compare the stitched order
# Runs are split at the lockup latches, whose links are timed against the launching clock.
set stitched {}
set names {}
set chain 0
set record [open $layout/stitch_chains.tsv]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line \t] row_chain position name
  if {$row_chain != $chain || [string match scan_lockup_* $name]} {
    lappend stitched $names
    set names {}
    set chain $row_chain
  }
  if {![string match scan_lockup_* $name]} {
    lappend names [dict get $raw_names $name]
  }
}
close $record
lappend stitched $names
set reordered {}
foreach run $runs {
  set names {}
  set domain [lindex $run 0 1]
  foreach element $run {
    if {[lindex $element 1] ne $domain} {
      lappend reordered $names
      set names {}
      set domain [lindex $element 1]
    }
    lappend names [lindex $element 0]
  }
  lappend reordered $names
}
puts "Placement order: [link_figures $stitched]"
puts "Leaf order: [link_figures $reordered]"

# Find the ends of the old links
# The buffers that repair put on the old links are taken out before the chains are joined again. Every
# buffer between a scan input, a latch's data input or a scan output's port buffer and the flop that
# feeds it goes, but not the kept scan input buffers.
set link_inputs {}
foreach flop $flops {
  lappend link_inputs [[$block findInst [lindex $flop 0]] findITerm SI]
}
foreach latch $latches {
  lappend link_inputs [$latch findITerm D]
}
set port_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind term
  if {$kind ne "cell" || ![string match BUF* [[[$term getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  set input [[$term getInst] findITerm A]
  lappend port_buffers $input
  lappend link_inputs $input
}
set link_buffers {}
foreach iterm $link_inputs {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind term
    if {$kind ne "cell"} {
      break
    }
    set cell [$term getInst]
    if {![string match BUF* [[$cell getMaster] getName]] || [$cell isDoNotTouch]} {
      break
    }
    dict set link_buffers [$cell getName] 1
    set net [[$cell findITerm A] getNet]
  }
}
if {[dict size $link_buffers]} {
  remove_buffers [get_cells [dict keys $link_buffers]]
}
puts "Removed [dict size $link_buffers] buffers from the old links"

# Find each chain's scan input net
# Each scan input drives a kept buffer at its pin.
set input_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set found ""
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [$cell isDoNotTouch] && [string match BUF* [[$cell getMaster] getName]]} {
      set found [[$cell findITerm Y] getNet]
    }
  }
  if {$found eq ""} {
    error "scan_in\[$chain\] has no buffer at its pin"
  }
  lappend input_nets $found
}

# Join each chain
set record [open $layout/cts_chains.tsv w]
puts $record "chain\tposition\tinstance\tmaster\tdomain\tx_um\ty_um"
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [lindex $input_nets $chain]
  set domain ""
  set position 0
  set changes {}
  foreach element [lindex $runs $chain] {
    lassign $element name flop_domain strip along x y
    set inst [$block findInst $name]

    # Move a lockup latch to the new domain change
    # The latch takes its launching flop's leaf and stands beside that flop.
    if {$domain ne "" && $flop_domain ne $domain} {
      set latch [lindex $latches $latch_count]
      if {$latch eq ""} {
        error "chain $chain passes from $domain to $flop_domain, and no lockup latch is left"
      }
      set launch [$block findInst $previous]
      foreach {pin target} [list D $net CLK [[$launch findITerm CLK] getNet]] {
        [$latch findITerm $pin] disconnect
        [$latch findITerm $pin] connect $target
      }
      set net [[$latch findITerm Q] getNet]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      puts $record "$chain\t$position\t[$latch getName]\t[[$latch getMaster] getName]\t$domain\t\t"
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
    set domain $flop_domain
    set previous $name
  }

  # Drive the scan output
  set input [lindex $port_buffers $chain]
  $input disconnect
  $input connect $net
  set crossings [expr {[llength $changes] ? " ([join $changes {, }])" : ""}]
  puts [format "Chain %2d: %d flops, %d domain changes%s" $chain $position [llength $changes] $crossings]
}
close $record
if {$latch_count != [llength $latches]} {
  error "the chains change domain $latch_count times, but the layout holds [llength $latches] lockup latches"
}

# Repair the new links
foreach net $kept_nets {
  $net setDoNotTouch 1
}
foreach latch $latches {
  $latch setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
puts "Scan chains ordered by leaf after [expr {[clock seconds] - $start}] s"
