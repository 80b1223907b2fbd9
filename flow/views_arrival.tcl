# Port budgets of one mode and corner

set sdc $::env(CONSTRAINTS)/$::env(MODE).sdc
source [file dirname [info script]]/views_setup.tcl
set work $::env(GRADE_VIEWS)/work
file mkdir $work

# Keep the constraints as read
write_sdc -no_timestamp $work/${mode}_$corner.sdc
set handle [open $work/${mode}_$corner.sdc]
set written [read $handle]
close $handle

# Record where each port budget starts
# The budgets count from one register's clock pin near the mean arrival. The chip has no such pin, so
# its constraints take that pin's early and late arrival at this corner.
set reference_pins {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  dict set reference_pins $clock $pin
}
set record [open $work/${mode}_$corner.arrival w]
puts $record "clock\tpin\tearly_ps\tlate_ps"
dict for {clock pin} $reference_pins {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late]} {
    error "no rising arrival of $clock at $pin"
  }
  puts $record [format "%s\t%s\t%.3f\t%.3f" $clock $pin $early $late]
}
close $record

# Record the common-path credit of each output
# The layout's own timing gives back the pessimism on the tree that the launching register shares
# with the reference register. That register differs from port to port, so each output gets the
# credit of its own worst setup and hold path, as a size. Crossings ignore latency and carry none.
# The view's arc holds the latest or earliest arrival of any register, which need not be the worst
# path's once its credit is taken, so the credit also takes back the worst path's distance from it.
source [file dirname [info script]]/views_ports.tcl
set record [open $work/${mode}_$corner.credit w]
puts $record "port\tsetup_ps\thold_ps"
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  set credits {}
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {![$path is_path_delay] && ($worst eq "" || [$path slack] < [$worst slack])} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      lappend credits 0.0
      continue
    }
    set arrival [sta::time_sta_ui [$worst data_arrival_time]]
    set extreme [clock_arrival $port [get_name [get_property $worst startpoint_clock]] $side]
    lappend credits [expr {abs([sta::time_sta_ui [$worst check_crpr]]) + abs($extreme - $arrival)}]
  }
  puts $record [format "%s\t%.3f\t%.3f" $port {*}$credits]
}
close $record
exit
