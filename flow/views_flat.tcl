# Port timing of the routed netlist

set netlist $::env(VIEWS)/$::env(DESIGN).v
set sdc $::env(CONSTRAINTS)/$::env(MODE).sdc
source [file dirname [info script]]/views_setup.tcl
source [file dirname [info script]]/views_ports.tcl

report_port_timing $::env(PORT_REPORT) %s 1
puts "Wrote $::env(PORT_REPORT)"
exit
