# Inter prediction unit sign-off

# The locked limits, the power feed points under the bumps, and what both layouts share
include = ["signoff/inter_pred.limits.toml", "signoff/bumps.toml", "signoff/inter_pred_common.toml"]
design = "design.json"

# The layout folder can be named on the command line (-D layout=FOLDER)
[vars]
layout = "build/layout"

[files]
synth = "build/synth/inter_pred.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
