# Hand-off timing view of one mode and corner

set sdc $::env(GRADE_VIEWS)/constraints/$::env(MODE).sdc
source [file dirname [info script]]/views_setup.tcl

# Write the view
set view $::env(GRADE_VIEWS)/inter_pred_${mode}_$corner.lib
write_timing_model -library_name inter_pred_${mode}_$corner -cell_name $::env(DESIGN) $view
puts "Wrote $view"
exit
