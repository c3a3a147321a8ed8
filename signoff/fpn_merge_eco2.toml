# release 1.5: ECO 2, the repair of six engine faults, on release 1.1's function, built with the
# settings of release 1.4. The limits are release 1.3's locked ones, as they are.
include = ["signoff/fpn_merge_lp.limits.toml", "signoff/release_1.1.toml"]
name = "fpn_merge_eco2"
design = "build/eco2/source/design.json"

[vars]
build = "build/fpn_merge_eco2"

[files]
synth = "$build/synth/synth.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_eco2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 1.4's own bound on the same window, which holds for its repair
[[goal]]
figure = "standard_cell_power_spare_mw"
value = "power_mw - macro_power_mw"
max = 15.70

# each fault that ECO 2 mends, put back into the patched copy, fails the bench or its own test
[[fault]]
name = "eco2_1_column_bound"
build = "make eco2-source && patch -s -d build/eco2/source -p1 < tests/faults/eco2_1_column_bound.patch"
fails = "bench"

[[fault]]
name = "eco2_2_ports_in_reset"
build = "make eco2-source && patch -s -d build/eco2/source -p1 < tests/faults/eco2_2_ports_in_reset.patch"
fails = "bench"

[[fault]]
name = "eco2_3_assertion_window"
build = "make eco2-source && patch -s -d build/eco2/source -p1 < tests/faults/eco2_3_assertion_window.patch"
fails = "bench"

[[fault]]
name = "eco2_5_busy_after_cfg_reset"
build = "make eco2-source && patch -s -d build/eco2/source -p1 < tests/faults/eco2_5_busy_after_cfg_reset.patch"
fails = "bench"

[[fault]]
name = "eco2_4_done_under_reset"
build = "make eco2-source && patch -s -d build/eco2/source -p1 < tests/faults/eco2_4_done_under_reset.patch"
fails = "bench"

# the register block's own test reaches what the engine's bench cannot: busy_last taking rst_n an
# edge after every other flop, and the busy synchronizer seeing running an edge late
[[fault]]
name = "eco2_4_done_under_skewed_reset"
build = "make eco2-source && patch -s -d build/eco2/source -p1 < tests/faults/eco2_4_done_under_reset.patch"
command = "make -s -f tools/sim.mk cfg-regs-test BENCH_SOURCE=build/eco2/source CFG_REGS_LOG=build/eco2/cfg_regs/fault.log"
says = "STATUS 00000022 after the release, 00000000 expected"

[[fault]]
name = "eco2_5_busy_after_late_synchronizer"
build = "make eco2-source && patch -s -d build/eco2/source -p1 < tests/faults/eco2_5_busy_after_cfg_reset.patch"
command = "make -s -f tools/sim.mk cfg-regs-test BENCH_SOURCE=build/eco2/source CFG_REGS_LOG=build/eco2/cfg_regs/fault.log"
says = "late busy"
