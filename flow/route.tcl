# Routing

set design_db $::env(LAYOUT)/cts.odb
set modes $::env(REPAIR_MODES)
set corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/backend_setup.tcl
set block [ord::get_db_block]
set start [clock seconds]

# Set the routing layers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_wire_rc -clock -layer M5

# Route globally
file delete -force $layout/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $layout/congestion.rpt -verbose

# Say so where the route has no overflow
# The router writes its report only when some gcell edge is over capacity. The congestion check takes a
# report without this line or any entry as one that could not be read.
if {![file exists $layout/congestion.rpt]} {
  set report [open $layout/congestion.rpt w]
  puts $report "Global route: no gcell edge over the adjusted capacity"
  close $report
}
puts "Global route done after [expr {[clock seconds] - $start}] s"

# Repair on the global routes
estimate_parasitics -global_routing
puts "Timing on global routes, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) -hold_missed_only
puts "Repair done after [expr {[clock seconds] - $start}] s"

# Legalize and route the repairs again
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $layout/congestion_repaired.rpt
estimate_parasitics -global_routing
puts "Timing on global routes, after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $layout/global_route.odb
write_guides $layout/global_route.guide

# Route in detail
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $layout/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "Detailed route done after [expr {[clock seconds] - $start}] s"

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
puts "Fill done after [expr {[clock seconds] - $start}] s"

# Save the routed layout
write_db $layout/route.odb
write_def $layout/route.def
exit
