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
  if {$logic} {
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name [string map {[ _ ] {}} [$term getName]]_port -net_name [string map {[ _ ] {}} [$term getName]]_port]
    lappend port_buffers $buffer
  }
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

  # Sort the bank's registers by the height of their pins
  # The BIST registers drive no pin. They go level with the middle of the bank, since their select
  # reaches every input.
  set registers {}
  foreach inst [$block getInsts] {
    if {[string first "$bank." [$inst getName]] == 0 && [string match *DFF* [$inst getName]]} {
      set found [macro_pin_behind $inst]
      if {$found ne ""} {
        set pin [lindex $found 0]
        lappend registers [list [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}] \
          [list $inst {*}[lrange $found 1 end]]]
      } else {
        lappend registers [list [expr {([$box yMin] + [$box yMax]) / 2}] [list $inst]]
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
puts "Held [llength $held] bank registers and pin drivers beside their pins"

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
# the write-back bus also runs. Global placement fills the band to half at most. The blockage is then
# taken away, since legalization would count the taps under it as faults.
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
