# release 1.3: release 1.1's function at the same 889 ps clk, built again from the patched copy of
# the RTL in release 1.1's outline and with its pins, with the standard-cell power cut. The power
# window is the locked limits' own.
include = ["signoff/fpn_merge_lp.limits.toml", "signoff/release_1.1.toml"]
name = "fpn_merge_lp"
design = "build/eco1/source/design.json"

[vars]
build = "build/fpn_merge_lp"

[files]
synth = "$build/synth/synth.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
