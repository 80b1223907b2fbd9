# Hand-off timing view of one mode and corner

set sdc $::env(VIEWS)/constraints/$::env(MODE).sdc
source [file dirname [info script]]/views_setup.tcl

# Write the view
write_timing_model -library_name inter_pred_${mode}_$corner -cell_name $::env(DESIGN) \
  $views/inter_pred_${mode}_$corner.lib
puts "Wrote $views/inter_pred_${mode}_$corner.lib"
exit
