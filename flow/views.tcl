# Hand-off timing view of one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
set design_db $::env(LAYOUT)/final.odb
set modes [list $mode]
set corners [list $corner]
set ::clock_tree_built 1
source [file dirname [info script]]/backend_setup.tcl
set views $::env(VIEWS)

# Time the routed layout
read_spef $layout/final.spef

# Take the port drivers off
# The model would otherwise count the constraints' driving cell into every input arc, and the
# integrating level gives its own drivers.
set_drive 0 [all_inputs]

# Write the view and the mode's constraints
write_timing_model -library_name inter_pred_${mode}_$corner $views/inter_pred_${mode}_$corner.lib
write_sdc -no_timestamp $views/inter_pred_$mode.sdc
exit
