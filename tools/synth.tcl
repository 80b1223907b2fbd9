# Synthesis of inter_pred

# The third word names the choices of an earlier synthesis to build like, or is "none"
lassign $argv columns out_dir like
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
puts "synth: COLUMNS=$columns, [llength $sources] sources, results in $out_dir"

set_thread_count 8

# Read the slow corner, LVT first
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Read the memories last, since the first library sets the units
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Keep to the cells that the layout may use
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops are swapped in
# after the floorplan, so plain flops map to DFFHQN. Repair in the layout bars
# the same xp cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# Keep registers as written
# Registers that are constant or equal from reset stay, and each stores its
# own value, so that sign-off pairs every flop with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top inter_pred -parameter COLUMNS=$columns {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep the clock gates of clock_gate
set gates [get_cells -hierarchical *.u_icg]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# A patched copy is built like the synthesis that its layout came from, so that its operators and
# register polarities keep that netlist's structure, and the layout can be proved against the new netlist
if {$like eq "none"} {
  synthesize -stages $out_dir/stages
} else {
  puts "synth: built like $like"
  synthesize -stages $out_dir/stages -like $like
}

# Write the netlist and reports
write_netlist $out_dir/inter_pred.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
report_choices > $out_dir/choices.txt
puts "synth: netlist $out_dir/inter_pred.v"
