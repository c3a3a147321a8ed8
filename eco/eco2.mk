# ECO 2: the patched copy of release 1.1's sources with the repair of six engine faults, and
# release 1.5, built from it with the settings of release 1.4 (flow/spare.mk)
ECO2 = eco2
ECO2_SOURCE = build/$(ECO2)/source
ECO2_PATCHES = $(ECO_PATCHES) eco/$(ECO2)_rtl.patch eco/$(ECO2)_tb.patch
ECO2_NAME = $(DESIGN)_$(ECO2)
ECO2_BUILD = build/$(ECO2_NAME)
# its constraints bound the paths from cfg_rst_n into clk by the clk period
ECO2_SDC = constraints/func_eco2.sdc
ECO2_MAKE = $(MAKE) -s VARIANT=spare BUILD=$(ECO2_BUILD) SOURCE_ROOT=$(ECO2_SOURCE) SDC_FILE=$(ECO2_SDC)
# ECO 1's runs keep their flags, and ECO 2's checks ride on runs of their own
ECO2_RUN_ARGS = $(ECO_RUN_ARGS) skip_ahead=+reset_ports framing=+short_resets pyramid=+cfg_reset_start backpressure=+column_bound

.PHONY: eco2-source eco2-bench eco2-bench-two-lanes eco2-bench-surplus eco2-cfg-regs-test eco2-fault-tests eco2-views \
  eco2-write-views eco2-own-checks eco2-marked-picture

$(ECO2_SOURCE)/rtl/files.f: rtl/files.f $(shell cat rtl/files.f 2>/dev/null) $(wildcard tb/*.sv tb/*.f) design.json $(ECO2_PATCHES) \
  $(ECO2_SDC) eco/eco1.mk eco/eco2.mk scripts/eco_design.py
	$(call patched_copy,$(ECO2),$(ECO2_SOURCE),$(ECO2_PATCHES),--sdc $(ECO2_SDC) $(ECO2_RUN_ARGS))

eco2-source: $(ECO2_SOURCE)/rtl/files.f

# the bench of the copy with the runs of its design.json, and the two-lane runs with their flags
ECO2_BENCH = env BENCH_SOURCE=$(ECO2_SOURCE) sh $(ECO2_SOURCE)/tb/run.sh

eco2-bench: eco2-source
	$(call copy_bench,$(ECO2_SOURCE),$(ECO2_BENCH))

ECO2_TWO_LANE_ARGS_two_channels = $(ECO_FLAG_ARGS) +flag_cuts +reset_ports
ECO2_TWO_LANE_ARGS_odd_height = +short_resets +cfg_reset_start
ECO2_TWO_LANE_ARGS_backpressure = +column_bound

eco2-bench-two-lanes: eco2-source
	BENCH_LANES=2 $(ECO2_BENCH) $(foreach run,$(TWO_LANE_RUNS),"+test=$(run) +cases=tests/cases/two_lanes +lanes=2 $(ECO2_TWO_LANE_ARGS_$(run))")

# surplus strips far past WIDTH take 17 s alone, too long for the sign-off's twelve runs
eco2-bench-surplus: eco2-source
	$(ECO2_BENCH) "+test=framing +surplus_strips"

# the register block alone, with busy_last taking rst_n an edge after every other flop and the
# busy synchronizer seeing running an edge late; the engine's bench cannot reach inside it
ECO2_CFG_REGS = $(MAKE) -s -f tools/sim.mk cfg-regs-test

eco2-cfg-regs-test: eco2-source
	@$(ECO2_CFG_REGS) BENCH_SOURCE=$(ECO2_SOURCE) CFG_REGS_LOG=build/$(ECO2)/cfg_regs/test.log

# each fault that ECO 2 mends, put back into the copy, fails the run that covers it with the
# reason below; the two in the register block fail its own test as well. A failed assertion
# stops the simulation before the bench prints a reason.
ECO2_REASON_eco2_1_column_bound = reason: merged word 1 (column_bound level 0 row 0 word 1)
ECO2_REASON_eco2_2_ports_in_reset = reason: reset ports: first clk edge after rst_n fell
ECO2_REASON_eco2_3_assertion_window = Assertion failed in .*_within_bound
ECO2_REASON_eco2_4_done_under_reset = reason: done_race: write at the edge that would set DONE, with rst_n 2.0 ns before it: STATUS 00000002 two edges later, 00000000 expected
ECO2_REASON_eco2_5_busy_after_cfg_reset = reason: cfg_ack is 1 in edge 4 after the release of cfg_rst_n
ECO2_CFG_REGS_REASON_eco2_4_done_under_reset = reason: .*reaching busy_last one edge late: STATUS 00000022 after the release, 00000000 expected
ECO2_CFG_REGS_REASON_eco2_5_busy_after_cfg_reset = reason: late busy
ECO2_FAULT_LOG = build/$(ECO2)/tb_$(1)/logs/test=$(2),$(3).log
ECO2_FAULT = rm -f $(ECO2_FAULT_LOG) && scripts/expect_failure.sh env BENCH_PATCH=tests/faults/$(1).patch $(ECO2_BENCH) "+test=$(2) +$(3)" \
  && grep -q "$(ECO2_REASON_$(1))" $(ECO2_FAULT_LOG) && echo "ok: $(1) fails $(2)"
ECO2_CFG_REGS_COPY = build/$(ECO2)/faults/$(1)
ECO2_CFG_REGS_FAULT = rm -rf $(ECO2_CFG_REGS_COPY) && mkdir -p $(ECO2_CFG_REGS_COPY) && cp -r $(ECO2_SOURCE)/rtl $(ECO2_CFG_REGS_COPY)/ \
  && patch -s -d $(ECO2_CFG_REGS_COPY) -p1 < tests/faults/$(1).patch \
  && scripts/expect_failure.sh $(ECO2_CFG_REGS) BENCH_SOURCE=$(ECO2_CFG_REGS_COPY) CFG_REGS_LOG=$(ECO2_CFG_REGS_COPY)/test.log \
  && grep -q "$(ECO2_CFG_REGS_REASON_$(1))" $(ECO2_CFG_REGS_COPY)/test.log && echo "ok: $(1) fails the register block's test"

eco2-fault-tests: eco2-source
	@$(call ECO2_FAULT,eco2_1_column_bound,backpressure,column_bound)
	@$(call ECO2_FAULT,eco2_2_ports_in_reset,skip_ahead,reset_ports)
	@$(call ECO2_FAULT,eco2_3_assertion_window,framing,short_resets)
	@$(call ECO2_FAULT,eco2_4_done_under_reset,done_race,flags=cut_2ns)
	@$(call ECO2_FAULT,eco2_5_busy_after_cfg_reset,pyramid,cfg_reset_start)
	@$(call ECO2_CFG_REGS_FAULT,eco2_4_done_under_reset)
	@$(call ECO2_CFG_REGS_FAULT,eco2_5_busy_after_cfg_reset)

$(eval $(call release_targets,eco2,$$(ECO2_MAKE),eco2-source,$(ECO2_NAME),$(ECO2_BUILD)))

# release 1.5's views, held to release 1.1's LEF, with the list of spare cells
eco2-views: eco2-gds eco-views
	@$(ECO2_MAKE) eco2-write-views

eco2-write-views:
	$(call spare_views,$(ECO2_BUILD))

# release 1.3's power bounds and the spare check hold for release 1.5
eco2-own-checks:
	@$(ECO2_MAKE) own-checks spare-check CHECK_SOURCE=$(ECO2_SOURCE) POWER_LOAD_MAX_MW=$(LP_LOAD_MAX_MW) POWER_IDLE_MAX_MW=$(LP_IDLE_MAX_MW)

$(eval $(call release_reports,eco2,$$(ECO2_MAKE),$(LP_NAME),$$(ECO2_SOURCE)))

eco2-marked-picture: eco2-gds
	$(call spare_picture,$(ECO2_BUILD))
