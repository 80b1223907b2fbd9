# Parasitics of the routed layout by corner

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)
set_thread_count $::env(VIEW_THREADS)

read_db $::env(LAYOUT)/final.odb
source $platform/setRC.tcl

# Extract each corner that sign-off times
# The kit has one set of extraction rules, so the slow, typical and fast files hold the same values.
foreach corner {slow typical fast} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/inter_pred_$corner.spef
  puts "Wrote $views/inter_pred_$corner.spef"
}
exit
