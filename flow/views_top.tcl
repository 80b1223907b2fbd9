# Port timing of the block's timing view in a small top

set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(VIEW_THREADS)
suppress_message STA 1212

# Read the port drivers' Liberty and the view
set corner_suffix [dict get {slow SS typical TT fast FF} $corner]
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner_suffix}_nldm_*.lib*]
read_liberty $::env(VIEW_LIBERTY)

# Read the top and the mode's constraints for the chip
read_verilog $::env(VIEW_TOP)
link_design $::env(DESIGN)_top
set block_corner $corner
read_sdc $::env(GRADE_VIEWS)/$::env(DESIGN)_$mode.sdc

source [file dirname [info script]]/views_ports.tcl
report_port_timing $::env(PORT_REPORT) u_block/%s 0
puts "Wrote $::env(PORT_REPORT)"
exit
