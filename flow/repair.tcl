# Hold repair of the routed layout

set design_db $::env(LAYOUT)/route.odb
set modes $::env(REPAIR_MODES)
set corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/backend_setup.tcl
set block [ord::get_db_block]
set start [clock seconds]

# Extract the routed wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "Timing on extracted wires, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note each net's pins and each cell's place before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set placed [dict create]
foreach instance [$block getInsts] {
  dict set placed [$instance getName] [$instance getPlacementStatus]
}

# Repair the ends that extraction puts under the margin
# The route stage repairs hold on global routes, which read some ends a few ps better than the routed
# wires do. Only ends under the margin get delay cells, and setup is not touched.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_wire_rc -clock -layer M5
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -hold_missed_only
set added {}
foreach instance [$block getInsts] {
  if {![dict exists $placed [$instance getName]]} {
    lappend added $instance
  }
}
puts "Repair: [llength $added] cells added after [expr {[clock seconds] - $start}] s"

# Legalize the new cells with every other cell locked
foreach instance [$block getInsts] {
  if {$instance ni $added} {
    $instance setPlacementStatus LOCKED
  }
}
detailed_placement
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $placed $name]} {
    $instance setPlacementStatus [dict get $placed $name]
  }
}
check_placement -verbose

# Route the nets whose pins changed
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "Repair: $touched nets to route"
global_route -end_incremental -congestion_report_file $layout/congestion_repair.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $layout/repair_drc.rpt -droute_end_iter 64 -verbose 1
puts "Repair: routed after [expr {[clock seconds] - $start}] s"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Save the repaired layout
write_db $layout/repair.odb
write_def $layout/repair.def
puts "Repair done after [expr {[clock seconds] - $start}] s"
exit
