# Stage timing by mode and corner

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set design_db $::env(LAYOUT)/$stage.odb
set modes [list $mode]
set corners [list $corner]
source [file dirname [info script]]/backend_setup.tcl

# Time the built tree
set ::clock_tree_built 1
read_modes

# Take parasitics from the routes, else from the placement
if {$stage eq "cts"} {
  estimate_parasitics -placement
  set source "wires estimated from placement"
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set source "extracted wires"
}

# Report the checks of this corner
puts "Timing of $mode at the $corner corner after $stage, propagated clocks, $source"
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -sort_by_slack -group_path_count 1 -digits 1 -fields {slew cap fanout}
} else {
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -sort_by_slack -group_path_count 1 -digits 1 -fields {slew cap fanout}
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1

# Count the failing ends
proc failing_ends {side} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "Summary %s %s %s setup %.1f ps, tns %.1f ps, %d failing; hold %.1f ps, tns %.1f ps, %d failing" \
  $stage $mode $corner $setup_slack [sta::total_negative_slack -max] [failing_ends max] \
  $hold_slack [sta::total_negative_slack -min] [failing_ends min]]
exit
