# TAP update flops after ECO 1

# Find the clear pins that trst_n drives
# Bit 0 of the instruction resets to 1 through its set pin, the other 16 flops to 0.
set tap_update_clears [get_pins {
  u_tap_controller.instruction*1P_/SETN
  u_tap_controller.instruction*0P_/RESETN
  u_tap_controller.run_q*/RESETN
  u_tap_controller.mask_q*/RESETN
}]

# Check the release of trst_n at the second falling edge of tck after it
# The 17 update flops are clocked at the falling edge, only an inverter's delay after the edge that the
# trst_n budget counts from. At the first falling edge after a release the state is still
# Test-Logic-Reset, because the state flops change only at a rising edge, so the flops' inputs already
# equal their cleared values and a late release cannot change them. Removal is checked at the falling
# edge before the release.
set_multicycle_path -setup 2 -from [get_ports trst_n] -to $tap_update_clears
set_multicycle_path -hold 1 -from [get_ports trst_n] -to $tap_update_clears
