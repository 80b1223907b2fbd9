# BIST selects held by a mode

set mode $::env(MODE)
source flow/setup.tcl

# Find each wrapper's select copies
set copies {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {\.(bist_q\[12\]|request_select_q|data_select_q\[[0-9]+\])\$} [string map {\\ {}} $name]]} {
    lappend copies $name
  }
}
puts "$mode: [llength $copies] BIST select copies"

# Count the copies that still launch a timed path
set timed 0
foreach name $copies {
  set paths [find_timing_paths -from [get_cells $name] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] > 0} {
    incr timed
    if {$timed <= 5} {
      puts "  timed: $name"
    }
  }
}
puts "$mode: $timed of [llength $copies] copies launch a timed path"
if {[llength $copies] != $::env(SELECT_COPIES) || $timed > 0} {
  puts "MODE SELECTS FAIL: $mode"
  exit 1
}
puts "MODE SELECTS PASS: $mode"
