# Placement

set design_db $::env(LAYOUT)/floorplan.odb
source [file dirname [info script]]/setup.tcl
set_thread_count $::env(PLACE_THREADS)
set start [clock seconds]

# Buffer the ports that meet logic
# A port that drives or is driven by gates directly has no known cell at the boundary, so each gets a
# buffer of its own. Ports that meet a repeater or a register's data pin already have one, and the clock
# ports are left to the tree. A port that reaches a register's asynchronous set or clear directly gets one
# too, since trst_n's removal check at FF had only 4 ps without it.
set block [ord::get_db_block]
proc meets_logic {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[[$iterm getMTerm] getName] in {SETN RESETN}} {
    return 1
  }
  return [expr {![regexp {^(BUF|INV|HB[0-9]|SDF|DFF|TAPCELL)} [$master getName]] && ![$master isBlock]}]
}
set port_buffers {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$net getSigType] ne "SIGNAL" || [$term getName] in {clk pclk tck}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {[meets_logic $iterm]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set name [string map {[ _ ] {}} [$term getName]]_port

  # Drive an output port alone
  # The block's own loads of an output are kept ahead of its buffer, so that they never see the chip's load
  # on the port, which a timing view cannot hold. The view is written at its largest output load, and behind
  # the buffer pred_valid's return into the handshake made pred_ready's setup in the view 4 ps pessimistic.
  if {[$term getIoType] eq "OUTPUT"} {
    set buffer [insert_buffer -load_pins [get_ports [$term getName]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name $name -net_name $name]
  } else {
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name $name -net_name $name]
  }
  lappend port_buffers $buffer
}
puts "Buffered [llength $port_buffers] ports that meet logic"

# Keep the port buffers through repair
# Timing repair would otherwise take them out again where the port's path is short of time.
set_dont_touch $port_buffers

# Stand each reference bank's registers at its pins
# Left to global placement, the registers that drive a bank's pins spread along the band and their wires
# to the channel crowded the write-back bus there. Each register and the inverter behind it are put in
# their bank's half of the channel, level with the pin that they drive, clear of the rows' end caps, and
# held there through placement.
proc macro_pin_behind {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      set cell [$sink getInst]
      if {[[$cell getMaster] isBlock]} {
        return [list $sink]
      }
      if {[$sink isInputSignal] && [regexp {^(INV|BUF)x} [[$cell getMaster] getName]]} {
        foreach next [[[$cell findITerm Y] getNet] getITerms] {
          if {[[[$next getInst] getMaster] isBlock]} {
            return [list $next $cell]
          }
        }
      }
    }
  }
  return ""
}

# Find the gate that alone drives a register's data input
# Each bank register takes its data from a gate of its own that chooses between the window fill, the
# BIST and the held value. Left to global placement, these gates stood in the band, and their outputs
# crossed the row on M6 to reach the held registers.
proc data_gate {inst} {
  set net [[$inst findITerm D] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm getInst] ne $inst} {
      return ""
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] ||
      [regexp {^(BUF|INV|HB[0-9]|SDF|DFF|TAPCELL)} [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set core_left [[$block getCoreArea] xMin]
set core_bottom [[$block getCoreArea] yMin]
set cap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
set column_width [expr {round(($::env(CHANNEL_WIDTH) - 2 * $::env(MACRO_HALO)) / 2.0 * $dbu) - $cap_width}]
set held {}
set channel_gates [dict create]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set bank [string range [$macro getName] 0 end-[string length ".u_macro"]]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    set column_left [expr {[$box xMax] + $halo + $cap_width}]
  } else {
    set column_left [expr {[$box xMin] - $halo - $cap_width - $column_width}]
  }
  set column_left [expr {$core_left + int(ceil(($column_left - $core_left) / double($site_width))) * $site_width}]
  set channel [expr {[$macro getOrient] eq "MY" ? [$box xMax] + round($::env(CHANNEL_WIDTH) / 2.0 * $dbu) :
    [$box xMin] - round($::env(CHANNEL_WIDTH) / 2.0 * $dbu)}]

  # Sort the bank's registers by the height of their pins
  # The BIST registers drive no pin. They go level with the middle of the bank, since their select
  # reaches every input.
  set registers {}
  foreach inst [$block getInsts] {
    if {[string first "$bank." [$inst getName]] == 0 && [string match *DFF* [$inst getName]]} {
      set found [macro_pin_behind $inst]
      set gate [data_gate $inst]
      if {$gate ne ""} {
        dict set channel_gates $gate $channel
      }
      if {$found ne ""} {
        set pin [lindex $found 0]
        lappend registers [list [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}] \
          [list {*}$gate $inst {*}[lrange $found 1 end]]]
      } else {
        lappend registers [list [expr {([$box yMin] + [$box yMax]) / 2}] [list {*}$gate $inst]]
      }
    }
  }

  # Fill the nearest row with room
  set used [dict create]
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_y cells
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }
    set wanted [expr {($pin_y - $core_bottom) / $row_height}]
    for {set step 0} {$step < 400} {incr step} {
      set row [expr {$wanted + (($step % 2) ? -($step + 1) / 2 : $step / 2)}]
      set filled [expr {[dict exists $used $row] ? [dict get $used $row] : 0}]
      if {$row >= 0 && $filled + $width <= $column_width} {
        break
      }
    }
    dict set used $row [expr {$filled + $width}]
    foreach cell $cells {
      $cell setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $cell setLocation [expr {$column_left + $filled}] [expr {$core_bottom + $row * $row_height}]
      $cell setPlacementStatus FIRM
      incr filled [[$cell getMaster] getWidth]
      lappend held $cell
    }
  }
}
puts "Held [llength $held] bank registers, their data gates and pin drivers beside their pins"

# Keep the write-back links unbuffered
# Repair would put one or two repeaters on each of the 512 links, and they gathered in the middle of the
# band, where the two macro groups meet. A link has a whole cycle, and the first stage's INVx4 drives its
# 190 um of upper-layer wire well inside the slew limit.
set links {}
foreach inst [[[$block findRegion WB1] getGroups] getInsts] {
  if {[[$inst getMaster] getName] eq "INVx4_ASAP7_75t_R"} {
    $inst setDoNotTouch 1
    lappend links [[$inst findITerm Y] getNet]
  }
}
foreach net $links {
  $net setDoNotTouch 1
}
puts "Kept [llength $links] write-back links from repair"

# Thin out the north band
# The band's cells hold the AXI registers and the window fill, whose pins crowd the lower layers where
# the write-back bus and the feeds to the channels also run. Global placement fills the band to 40% at
# most (at half, one gcell edge over bank a3 stayed one track over). The blockage is then taken away,
# since legalization would count the taps under it as faults.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
set west [[lindex [[$block findRegion WB1] getBoundaries] 0] xMax]
set east [[lindex [[$block findRegion WB2] getBoundaries] 0] xMin]
set band [lmap value [list $west [expr {$row_top + $::env(MACRO_HALO) * $dbu}] $east [[$block getCoreArea] yMax]] \
  {expr {$value / double($dbu)}}]
set band_blockage [create_blockage -region $band -max_density $::env(BAND_DENSITY)]
puts [format "North band (%.2f %.2f) (%.2f %.2f) at most %d%% full in global placement" {*}$band $::env(BAND_DENSITY)]

# Place globally by timing
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
odb::dbBlockage_destroy $band_blockage
puts "Global placement done after [expr {[clock seconds] - $start}] s"

# Stand each write-back link's ends at the height of its run
# Global placement drew the link drivers of the bus's lower half, and the second-stage flops that they
# drive, to the bottom of the reference row, since the macros' density pushes the cells beside them
# towards the row's ends. 256 links then ran within 12 um of the row's bottom edge and overflowed M6 at
# the banks' pin edges. Over the row M6 is the only horizontal layer, and at the pins' own spacing of 8
# links to the micron it overflowed at every pin edge, so LINKS_OVER_ROW links to the micron run over the
# row and the rest spread evenly below it and over the north band, where M2 and M4 run too. The heights
# keep the bits' order, so the links do not cross. Each link's driver goes to the east edge of the first
# fence and its second-stage flop to the west edge of the second, in the row of that height.
proc fence_box {name} {
  global block
  return [lindex [[$block findRegion $name] getBoundaries] 0]
}
proc stand_in_row {inst edge side y used_name} {
  global core_bottom row_height cap_width
  upvar $used_name used
  set row [expr {int(($y - $core_bottom) / $row_height)}]
  set filled [expr {[dict exists $used $row] ? [dict get $used $row] : 0}]
  set width [[$inst getMaster] getWidth]
  if {$side eq "east"} {
    set x [expr {$edge - $cap_width - $filled - $width}]
  } else {
    set x [expr {$edge + $cap_width + $filled}]
  }
  dict set used $row [expr {$filled + $width}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x [expr {$core_bottom + $row * $row_height}]
}

# List the links by the height of their bits' pins
set bus {}
foreach inst [[[$block findRegion WB1] getGroups] getInsts] {
  if {[[$inst getMaster] getName] ne "INVx4_ASAP7_75t_R"} {
    continue
  }
  set sink [lindex [lmap iterm [[[$inst findITerm Y] getNet] getITerms] \
    {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {![regexp {\[(\d+)\\?\]} [$sink getName] -> bit]} {
    error "the write-back link from [$inst getName] ends at [$sink getName], which names no bit"
  }
  set port [$block findBTerm "wb_in\[$bit\]"]
  if {$port eq "NULL"} {
    error "found no port wb_in\[$bit\] for the write-back link from [$inst getName]"
  }
  lappend bus [list [lindex [$port getFirstPinLocation] 2] $inst $sink]
}
set bus [lsort -integer -index 0 $bus]

# Share the heights out between the row and the rest of the fence's span
set row_low $row_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set row_low [expr {min($row_low, [[$inst getBBox] yMin])}]
  }
}
set row_high $row_top
set span [fence_box WB1]
set span_low [$span yMin]
set span_high [$span yMax]
set links [llength $bus]
set over_row [expr {$::env(LINKS_OVER_ROW) * ($row_high - $row_low) / double($dbu)}]
set beside_row [expr {($span_high - $span_low - ($row_high - $row_low)) / double($dbu)}]
set density_beside [expr {($links - $over_row) / $beside_row}]
proc run_height {position} {
  global span_low row_low row_high dbu density_beside
  set below [expr {($row_low - $span_low) / double($dbu) * $density_beside}]
  set over [expr {($row_high - $row_low) / double($dbu) * $::env(LINKS_OVER_ROW)}]
  if {$position < $below} {
    return [expr {$span_low + $position / $density_beside * $dbu}]
  } elseif {$position < $below + $over} {
    return [expr {$row_low + ($position - $below) / $::env(LINKS_OVER_ROW) * $dbu}]
  }
  return [expr {$row_high + ($position - $below - $over) / $density_beside * $dbu}]
}
set driver_edge [[fence_box WB1] xMax]
set flop_edge [[fence_box WB2] xMin]
set drivers_used [dict create]
set flops_used [dict create]
set position 0.5
foreach entry $bus {
  lassign $entry pin_y inst sink
  set y [expr {round([run_height $position])}]
  if {$::env(LINK_HEIGHTS) eq "pins"} {
    set y $pin_y
  }
  stand_in_row $inst $driver_edge east $y drivers_used
  stand_in_row $sink $flop_edge west $y flops_used

  # Stand the first-stage flop at its pin
  # A timing view lumps the wire behind a pin into the pin's load, so a long input wire sets the view's
  # timing at the port apart from flat timing.
  if {$::env(INPUT_FLOPS_AT_PINS) eq "yes"} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        stand_in_row [$iterm getInst] $driver_edge east $pin_y drivers_used
      }
    }
  }
  set position [expr {$position + 1}]
}
puts [format "Stood %d write-back links: %.0f over the row, %.1f a micron beside it" $links $over_row $density_beside]

# Repeat each write-back link in two channels
# Left to repair, the links' repeaters gathered in the band's middle, where the macro groups meet. Each
# link gets one in the channel of pair a2 and a3 and one in that of pair b0 and b1, at its own height,
# so that its three pieces run straight over the macros on M6.
proc channel_middle {west east} {
  global block
  set west_box [[$block findInst u_reference_store.u_bank_$west.u_macro] getBBox]
  set east_box [[$block findInst u_reference_store.u_bank_$east.u_macro] getBBox]
  return [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
}
set channel_x [list [channel_middle a2 a3] [channel_middle b0 b1]]

# Repeat at the thirds of the link instead
# In two tiers the groups' channels stand 110 um apart with 65 um of open core between the groups, and the
# middle piece of each link needed a BUFx5 and a stronger second-stage flop. Repeaters at a third and two
# thirds of the way between the fences cut the link into three equal pieces.
if {$::env(LINK_REPEATERS) eq "thirds"} {
  set span [expr {$flop_edge - $driver_edge}]
  set channel_x [list [expr {$driver_edge + round($span / 3.0)}] [expr {$driver_edge + round(2 * $span / 3.0)}]]
}
set links {}
foreach inst [[[$block findRegion WB1] getGroups] getInsts] {
  if {[[$inst getMaster] getName] ne "INVx4_ASAP7_75t_R"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sink [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
  regexp {\[(\d+)\\?\]} [$sink getName] -> bit
  set y [expr {([lindex [$inst getLocation] 1] + [lindex [$sink getLocation] 1]) / 2}]
  $inst setDoNotTouch 0
  foreach x $channel_x side {a b} {
    $net setDoNotTouch 0
    set repeater [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name wb_link_${bit}_$side -net_name wb_link_${bit}_$side]
    $net setDoNotTouch 1
    lappend links $net
    set net [[[$block findInst [get_full_name $repeater]] findITerm Y] getNet]
  }
  $net setDoNotTouch 1
  lappend links $net
  $inst setDoNotTouch 1
}
puts "Repeated [expr {[llength $links] / 3}] write-back links in two channels"

# Feed each channel's data gates from the band above it
# The window fill's data and the banks' selects reach the data gates of all eight banks from the band.
# Left to repair, their buffers stood in the middle of the band, and each wire crossed the macros to its
# channel on M6, the layer that the write-back links need there. Each such net gets a buffer of its own
# for each channel, in the band above the channel, so that its wire runs along the band and then down the
# channel. A channel's buffers are spread over the band's height in the order of their drivers' heights,
# since at the band's bottom edge they overflowed it. The buffers are kept through repair. In two tiers a
# fed net from below the band, such as a bank's BIST compare, went up to the band and back down its
# channel, which cost up to 97 ps, so there only the band's drivers are fed (CHANNEL_FEEDS band).
set feed_low [expr {$row_top + $halo + $row_height}]
set feed_high [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]
set feeds [dict create]
dict for {gate channel} $channel_gates {
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || abs([lindex [$driver getLocation] 0] - $channel) < $::env(CHANNEL_WIDTH) / 2.0 * $dbu} {
      continue
    }
    if {$::env(CHANNEL_FEEDS) eq "band" && [lindex [$driver getLocation] 1] < $row_top} {
      continue
    }
    dict lappend feeds [list $channel [$net getName] [lindex [$driver getLocation] 1]] \
      [$gate getName]/[[$iterm getMTerm] getName]
  }
}
set heights [dict create]
foreach key [lsort -integer -index 2 [dict keys $feeds]] {
  dict lappend heights [lindex $key 0] $key
}
set feed_height [dict create]
dict for {channel keys} $heights {
  set step [expr {($feed_high - $feed_low) / double([llength $keys])}]
  set position 0.5
  foreach key $keys {
    dict set feed_height $key [expr {round($feed_low + $position * $step)}]
    set position [expr {$position + 1}]
  }
}
set feed_buffers {}
set feed_index 0
dict for {key pins} $feeds {
  lassign $key channel net_name
  set y [dict get $feed_height $key]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pins] \
    -location [list [expr {$channel / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name channel_feed_$feed_index -net_name channel_feed_$feed_index]
  lappend feed_buffers $buffer
  incr feed_index
}
set_dont_touch $feed_buffers
puts "Fed [dict size $channel_gates] data gates in the channels through [llength $feed_buffers] buffers"

# Legalize the bank registers first
# Legalized together with the repair's new buffers, they were pushed up to 33 um from their pins. They
# are held again once they stand on legal sites.
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# Repair slew, load and fanout
# The functional constraints hold the scan enable by case analysis, and repair leaves such a net
# unbuffered, so the hold is lifted for the rest of this session to give it a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design
puts "Repair done after [expr {[clock seconds] - $start}] s"

# Legalize the placement
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "Detailed placement done after [expr {[clock seconds] - $start}] s"

# Save the placed layout and its netlist
write_db $layout/place.odb
write_def $layout/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $layout/place.v

# Estimate congestion
global_route -allow_congestion -verbose
puts "Global route done after [expr {[clock seconds] - $start}] s"
exit
