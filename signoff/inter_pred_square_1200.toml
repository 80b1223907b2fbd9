# Inter prediction unit sign-off, square derivative, 1.2 GHz grade

# The locked limits, the power feed points under the bumps, and what both grades share
include = ["signoff/inter_pred_square_1200.limits.toml", "signoff/bumps_square.toml", "signoff/inter_pred_common.toml"]
design = "design.json"

# The layout folder can be named on the command line (-D layout=FOLDER)
[vars]
layout = "build/square/layout"

[files]
synth = "build/square/synth/inter_pred.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Run the workload at the grade's core period
# The testbench clocks clk at 0.909 ns unless told otherwise, and the power check needs the workload's
# activity at the period that func signs off.
[power]
workload = "test=workload +period_ns=0.833"

# Modes, functional first
# Each mode's constraints take the grade's core period from GRADE.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { GRADE = "1200" }
