# Timing session of one mode and corner

set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set_thread_count $::env(VIEW_THREADS)
suppress_message STA 1212

# Read the corner's Liberty
# The cells come before the macros, because the first library read sets the units. The macros have
# a typical view alone, which serves every corner under the constraints' derate.
set corner_suffix [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_suffix}_nldm_*.lib*]
  }
}
foreach master {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# Read the routed design
# The hand-off views are written from the database, and the check reads the netlist view back.
if {[info exists netlist]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
    read_lef $platform/lef/$master.lef
  }
  read_verilog $netlist
  link_design $::env(DESIGN)
} else {
  read_db $::env(LAYOUT)/final.odb
}

# Set the wire values
# The platform gives M8 and M9 no resistance, which they need as soon as anything estimates them.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Read the corner's parasitics ahead of the constraints
# The port budgets are taken from the clock arrivals at the registers, which need the wires.
read_spef $views/inter_pred_$corner.spef

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
