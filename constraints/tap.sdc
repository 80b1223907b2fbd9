# Test access port clock ports

set tap [at_mean_arrival tck]
set tap_budget [expr {$tck_period / 2.0}]

# Budget the TAP pins
# TDO is launched on the rising edge of tck, not the falling edge of a
# boundary-scan TAP, so it is timed like any other output.
set_input_delay {*}$tap -max $tap_budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$tap -min 0 [get_ports tap_tdo]

# Budget the TAP reset
# trst_n clears the TAP flops directly, so this delay sets their recovery and
# removal checks against tck.
set_input_delay {*}$tap -max $tap_budget [get_ports trst_n]
set_input_delay {*}$tap -min 0 [get_ports trst_n]

# Check the release of trst_n at the 17 update flops at the second falling edge of tck after it
# The instruction register, RUN and the BIST mask load at the falling edge of tck, from one inverter
# behind the tck tree, so their recovery check at the next falling edge has only about that inverter's
# delay less the port's own path, which is negative. At the first falling edge after a release the state
# is still Test-Logic-Reset, because the state flops change only at a rising edge, so the 17 flops'
# inputs already equal their cleared values and a late release cannot change them. The reset simulation
# releases trst_n at a falling edge of tck and asserts that they keep those values. Removal is checked
# at the falling edge before the release. Bit 0 of the instruction resets to 1 through its set pin and
# the other 16 flops to 0 through their clear pins; the pin of each flop that trst_n does not reach is
# tied.
set tap_update_clears [get_pins {
  u_tap_controller.instruction*/SETN
  u_tap_controller.instruction*/RESETN
  u_tap_controller.run_q*/RESETN
  u_tap_controller.mask_q*/RESETN
}]
set_multicycle_path -setup 2 -from [get_ports trst_n] -to $tap_update_clears
set_multicycle_path -hold 1 -from [get_ports trst_n] -to $tap_update_clears
