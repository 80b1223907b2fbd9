# Inter prediction unit sign-off after ECO 1

# The locked limits, the power feed points under the bumps, and what both layouts share
include = ["signoff/inter_pred_eco.limits.toml", "signoff/bumps.toml", "signoff/inter_pred_common.toml"]
# The patched copies of the RTL and benches
design = "build/eco/source/design.json"

# The layout folder can be named on the command line (-D layout=FOLDER)
[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/inter_pred_named.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes, functional first, each with the ECO's timing of the TAP update flops
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/tap_update.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "eco/tap_update.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "eco/tap_update.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "eco/tap_update.sdc"]


# The start is the routed layout of release 1.2
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_083636_", "_083637_", "_083638_", "_083639_", "_083640_", "_083641_",
  "eco_7",
  "u_tap_controller.instruction[0]$_DFFE_PN1P_", "u_tap_controller.instruction[1]$_DFFE_PN0P_",
  "u_tap_controller.instruction[2]$_DFFE_PN0P_", "u_tap_controller.instruction[3]$_DFFE_PN0P_",
  "u_tap_controller.run_q$_DFFE_PN0P_",
  "u_tap_controller.mask_q[0]$_DFFE_PN0P_", "u_tap_controller.mask_q[1]$_DFFE_PN0P_",
  "u_tap_controller.mask_q[2]$_DFFE_PN0P_", "u_tap_controller.mask_q[3]$_DFFE_PN0P_",
  "u_tap_controller.mask_q[4]$_DFFE_PN0P_", "u_tap_controller.mask_q[5]$_DFFE_PN0P_",
  "u_tap_controller.mask_q[6]$_DFFE_PN0P_", "u_tap_controller.mask_q[7]$_DFFE_PN0P_",
  "u_tap_controller.mask_q[8]$_DFFE_PN0P_", "u_tap_controller.mask_q[9]$_DFFE_PN0P_",
  "u_tap_controller.mask_q[10]$_DFFE_PN0P_", "u_tap_controller.mask_q[11]$_DFFE_PN0P_",
]
reason = """The six removed gates are the old capture logic of bits 28 and 29 of the TAP's data shift register, which the IDCODE version 2 replaces and which then drove nothing. eco_7 is the added clock inverter below the TAP's leaf of the tck tree, and the 17 flops that move to it are the instruction register, RUN and the BIST mask, which now load at the falling edge of tck."""

[[goal]]
figure = "cells_moved"
max = 0

# The patch's own cells, as the cone copy counts them
[[goal]]
figure = "cells_added"
max = 7
