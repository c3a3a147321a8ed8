include = ["signoff/fpn_merge.limits.toml", "signoff/release_1.1.toml"]
name = "fpn_merge_eco1"
design = "build/eco1/source/design.json"

[vars]
layout = "build/fpn_merge_eco1/layout"

[files]
synth = "build/fpn_merge_eco1/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the frozen check counts no fill cells; the stage lists those that it took out and put back in
# build/fpn_merge_eco1/layout/eco1_removed_fill.txt. The start is the release's DEF, because the
# check cannot read the layout tool's database.
[frozen]
start = "build/fpn_merge/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_merge.saturated$_DFFE_PP_",
  "u_out_rq.saturated$_DFFE_PP_",
  "u_cfg.merge_sat$_DFFE_PP_",
  "u_cfg.smooth_sat$_DFFE_PP_",
  "_056878_",
  "_056879_",
  "_056884_",
  "_056885_",
]
reason = "the four flag registers are new sinks of the clock tree, and the four gates that gave STATUS bits 5 and 6 their constant 0 lost their loads and were removed"

# no cell of the release moves or changes size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the routed netlist keeps no above or below net of a requantizer lane, so each of the eight
# lanes gets its masked compare again (about 7 gates), and the flags, their merges and the
# read data add about 20 more with the four flops: 80 or so, bounded at 100
[[goal]]
figure = "cells_added"
max = 100

# the gates that forced the two read data bits to 0, at most three for each bit
[[goal]]
figure = "cells_removed"
max = 6

# the new cells' own nets (about 80), the routed nets that they load (about 210), the two read
# data inputs, and wires that the router moves aside near the new cells: bounded at 400
[[goal]]
figure = "nets_rerouted"
max = 400

# each finding of the ECO review, put back into the patched copy, fails the bench, and so do E3
# with DONE never set under a reset and a reset that reaches the status register a cycle late
[[fault]]
name = "eco1_e1_clear_at_launch"
build = "make eco-source && patch -s -d build/eco1/source -p1 < tests/faults/eco1_e1_clear_at_launch.patch"
fails = "bench"

[[fault]]
name = "eco1_e2_flags_from_start"
build = "make eco-source && patch -s -d build/eco1/source -p1 < tests/faults/eco1_e2_flags_from_start.patch"
fails = "bench"

[[fault]]
name = "eco1_e3_clk_flag_reset"
build = "make eco-source && patch -s -d build/eco1/source -p1 < tests/faults/eco1_e3_clk_flag_reset.patch"
fails = "bench"

[[fault]]
name = "eco1_e3_no_done_under_reset"
build = "make eco-source && patch -s -d build/eco1/source -p1 < tests/faults/eco1_e3_no_done_under_reset.patch"
fails = "bench"

[[fault]]
name = "eco1_status_reset_late"
build = "make eco-source && patch -s -d build/eco1/source -p1 < tests/faults/eco1_status_reset_late.patch"
fails = "bench"
