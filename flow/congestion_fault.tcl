# Global route on fewer layers

read_db $::env(LAYOUT)/cts.odb
set_thread_count $::env(BACKEND_THREADS)

# Route with M6 and M7 taken away
# The check of the whole die must fail on this route, which overflows.
set_routing_layers -signal M2-M5 -clock M4-M5
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(LAYOUT)/congestion_fault.rpt
