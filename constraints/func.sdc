# Functional mode

set constraints [file dirname [info script]]

source $constraints/grade.sdc
set clk_period $core_period
set pclk_period 5000
set tck_period 20000
source $constraints/clocks.sdc

# Hold scan and test mode off
# Test mode is low in operation, so the reset bypasses of scan are not timed.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in operation, so the scan inputs of the flops are not timed.
set_case_analysis 0 [get_ports scan_en]

# Hold the BIST select off
# The selects are each SRAM wrapper's copy in bist_q, which issues the compare, and the copies that
# drive the input multiplexers of the request and of each 16 bits of write data. All are clear
# outside a March run. Their flops have only an inverted output, so QN at 1 holds each select at 0.
set bist_selects [get_pins {
  u_reference_store.u_bank_*.bist_q[12]$*/QN
  u_reference_store.u_bank_*.request_select_q$*/QN
  u_reference_store.u_bank_*.data_select_q[*]$*/QN
  u_accumulator.u_bank*.bist_q[12]$*/QN
  u_accumulator.u_bank*.request_select_q$*/QN
  u_accumulator.u_bank*.data_select_q[*]$*/QN
  u_template_match.u_template_ram.bist_q[12]$*/QN
  u_template_match.u_template_ram.request_select_q$*/QN
  u_template_match.u_template_ram.data_select_q[*]$*/QN
  u_obmc_blender.u_boundary_ram.bist_q[12]$*/QN
  u_obmc_blender.u_boundary_ram.request_select_q$*/QN
  u_obmc_blender.u_boundary_ram.data_select_q[*]$*/QN
}]
set_case_analysis 1 $bist_selects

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
