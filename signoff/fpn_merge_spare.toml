# release 1.4: release 1.3 built again with spare modules in its base layers, so that a later fix
# can be made in metal and vias alone. The limits are release 1.3's locked ones, as they are.
include = ["signoff/fpn_merge_lp.limits.toml", "signoff/release_1.1.toml"]
name = "fpn_merge_spare"
design = "build/eco1/source/design.json"

[vars]
build = "build/fpn_merge_spare"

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

# release 1.4's own bound on the same window: release 1.3's 15.539 mW by this sign-off, plus 1%
# for the spare modules
[[goal]]
figure = "standard_cell_power_spare_mw"
value = "power_mw - macro_power_mw"
max = 15.70
