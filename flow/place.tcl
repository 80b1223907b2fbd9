# Placement

set design_db $::env(LAYOUT)/floorplan.odb
source [file dirname [info script]]/setup.tcl
set_thread_count $::env(PLACE_THREADS)
set start [clock seconds]

# Buffer the ports that meet logic
# A port that drives or is driven by gates directly has no known cell at the boundary, so each gets a
# buffer of its own. Ports that meet a repeater or a register already have one, and the clock ports are
# left to the tree.
set block [ord::get_db_block]
proc meets_logic {iterm} {
  set master [[$iterm getInst] getMaster]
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
puts "Detailed placement done after [expr {[clock seconds] - $start}] s"

# Save the placed layout and its netlist
write_db $layout/place.odb
write_def $layout/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $layout/place.v

# Estimate congestion
global_route -allow_congestion -verbose
puts "Global route done after [expr {[clock seconds] - $start}] s"
exit
