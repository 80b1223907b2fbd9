# Final views

set design_db $::env(LAYOUT)/$::env(FINAL_INPUT).odb
set modes func
set corners slow
set ::clock_tree_built 1
source [file dirname [info script]]/backend_setup.tcl

# Check the routed layout
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the layout and its netlist
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $layout/final.v
write_sdc -no_timestamp $layout/final.sdc

# Extract the wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/final.spef
exit
