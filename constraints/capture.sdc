# At-speed capture mode

set constraints [file dirname [info script]]

source $constraints/grade.sdc
set clk_period $core_period
set pclk_period 5000
set tck_period 20000
source $constraints/clocks.sdc

# Hold test mode on and the shift off
# Capture runs in test mode, where scan controls the synchronized resets.
set_case_analysis 1 [get_ports test_mode]
# The chains' flops take their functional data in a capture cycle.
set_case_analysis 0 [get_ports scan_en]

# Hold the core and APB resets inactive
# At-speed capture patterns never pulse a reset. In test mode the resets
# bypass their synchronizers and reach every flop's reset gate, and that path
# is timed in shift mode at the tester's 10 ns instead.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Hold the TAP in reset
# trst_n clears the unscanned TAP flops, which must not change during capture.
set_case_analysis 0 [get_ports trst_n]

source $constraints/conditions.sdc
source /opt/signoff/sdc.tcl

# Budget the ports by interface
set command_budget 360
set stream_budget 410
set axi_budget 500
set writeback_budget 455
source $constraints/core.sdc
source $constraints/apb.sdc
source $constraints/tap.sdc
source $constraints/scan.sdc

source $constraints/crossings.sdc
