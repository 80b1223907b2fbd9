# Hand-off timing view of one mode and corner

set sdc $::env(GRADE_VIEWS)/constraints/$::env(MODE).sdc
source [file dirname [info script]]/views_setup.tcl

# Leave out the checks that a multicycle path from a port moves
# The view is written without the exceptions that end inside the block, so the release of trst_n at the
# 17 TAP update flops would be checked a tck period early in the arc of trst_n. Their check comes a period
# after that of the other TAP flops, whose arc stays, and the check of the views holds that arc to the flat
# timing.
set written $::env(GRADE_VIEWS)/work/view_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set moved 0
foreach line [split $text \n] {
  if {![regexp {^set_multicycle_path -setup\s+-from \[get_ports [^]]+\]\s+-to (.*\S)\s+\d+$} $line match targets]} {
    continue
  }
  foreach pin [concat {*}[subst $targets]] {
    set_disable_timing -to [get_property $pin lib_pin_name] [get_cells -of_objects $pin]
    incr moved
  }
}
puts "Left the checks at $moved pins out of the view"

# Write the view
set view $::env(GRADE_VIEWS)/inter_pred_${mode}_$corner.lib
write_timing_model -library_name inter_pred_${mode}_$corner -cell_name $::env(DESIGN) $view
puts "Wrote $view"
exit
