# Netlist views of the routed layout

set views $::env(VIEWS)
set design $::env(DESIGN)
set_thread_count $::env(VIEW_THREADS)
read_db $::env(LAYOUT)/final.odb

# Write the netlist for timing and simulation
# Taps, fill and decap cells carry no signal, so they are left out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $views/$design.v
puts "Wrote $views/$design.v"

# Write the netlist with supplies for the chip's LVS
# Every cell stays in, so that the layout's devices all have a match.
write_verilog -include_pwr_gnd $views/${design}_supplies.v
puts "Wrote $views/${design}_supplies.v"
exit
