# release 1.2: the 1.25 GHz grade of release 1.1, from the patched copy of the RTL at an 800 ps
# clk, in release 1.1's outline and with its pins
include = ["signoff/fpn_merge_1250.limits.toml", "signoff/release_1.1.toml"]
name = "fpn_merge_1250"
design = "build/fpn_merge_1250/design.json"

[vars]
layout = "build/fpn_merge_1250/layout"

[files]
synth = "build/fpn_merge_1250/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
