# ECO 1: the patched copy of rtl/ and tb/, its synthesis and the change on the routed database
ECO = eco1
ECO_SOURCE = build/$(ECO)/source
ECO_BUILD = build/$(DESIGN)_$(ECO)
ECO_RESULTS = $(ECO_BUILD)/layout
ECO_PATCHES = eco/$(ECO)_rtl.patch $(wildcard eco/$(ECO)_tb.patch)
# the runs of release 1.0 that also run the flag sequence and the rst_n cuts of the patched bench
ECO_FLAG_RUN = formats
ECO_FLAG_ARGS = +flags=sequence
ECO_RUN_ARGS = $(ECO_FLAG_RUN)=$(ECO_FLAG_ARGS) done_race=+flags=cut_2ns odd_height=+flags=cut_6ns two_channels=+flags=cut_last_word

.PHONY: eco-picture eco-crossing-test eco-source eco-synth eco-layout eco-final eco-gds eco-views eco-check-tests eco-bench eco-bench-two-lanes eco-fault-tests

# a patched copy of rtl/ and tb/ with its design.json. Arguments: the ECO's name, the copy, its
# patches in order, and the runs' added arguments.
define patched_copy
	@rm -rf $(2)
	@mkdir -p $(2)
	@cp -r rtl tb $(2)/
	@for patch in $(3); do patch -s -d $(2) -p1 < $$patch || { rm -rf $(2); exit 1; }; done
	@python3 scripts/eco_design.py $(2) $(4) || { rm -rf $(2); exit 1; }
	@echo "$(1) source: $(2), patched by $(3)"
endef

# the bench of a patched copy with the runs of its design.json. Arguments: the copy, the bench.
define copy_bench
	@python3 -c 'import json, sys; print("\0".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]), end="")' $(1)/design.json \
	  | xargs -0 $(2)
endef

$(ECO_SOURCE)/rtl/files.f: rtl/files.f $(shell cat rtl/files.f 2>/dev/null) $(wildcard tb/*.sv tb/*.f) design.json $(ECO_PATCHES) eco/eco1.mk scripts/eco_design.py
	$(call patched_copy,$(ECO),$(ECO_SOURCE),$(ECO_PATCHES),$(ECO_RUN_ARGS))

eco-source: $(ECO_SOURCE)/rtl/files.f

eco-synth: eco-source
	@$(MAKE) -s synth SOURCE_ROOT=$(ECO_SOURCE) BUILD=$(ECO_BUILD)

# the change on the routed database of the release: a patch computed from the two netlists,
# then the edit, placement of the new cells and routing of the touched nets
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_LOGS = $(ECO_BUILD)/logs
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_PATCH = $(ECO_RESULTS)/$(ECO)_patch.txt
ECO_EXPECTED = u_cfg.cfg_rdata[5] u_cfg.cfg_rdata[6]
ECO_ENV = BASE_RESULTS=$(RESULTS) RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS)

eco-layout: eco-synth final
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@$(STAGE) $(ECO)_patch $(ECO_STAMPS) $(RESULTS)/final.v $(ECO_BUILD)/synth/synth.v flow/$(ECO)_patch.py flow/config.mk -- \
	  sh -c 'python3 flow/$(ECO)_patch.py --routed $(RESULTS)/final.v --patched $(ECO_BUILD)/synth/synth.v \
	         --expect $(foreach name,$(ECO_EXPECTED),"$(name)") --prefix $(ECO)_ --out $(ECO_PATCH) > $(ECO_LOGS)/$(ECO)_patch.log 2>&1 \
	         || { tail -20 $(ECO_LOGS)/$(ECO)_patch.log; exit 1; }'
	@grep -h "^patch\|^registers\|^patterns" $(ECO_LOGS)/$(ECO)_patch.log
	@$(STAGE) $(ECO) $(ECO_STAMPS) $(RESULTS)/final.odb $(RESULTS)/scan_chains_cts.txt $(ECO_PATCH) flow/$(ECO).tcl $(LATE_SETTINGS) -- \
	  sh -c '$(ECO_ENV) ECO_PATCH=$(ECO_PATCH) ECO_PREFIX=$(ECO)_ $(PNR) flow/$(ECO).tcl > $(ECO_LOGS)/$(ECO).log 2>&1 \
	         || { tail -20 $(ECO_LOGS)/$(ECO).log; exit 1; }; $(CHECK_PNR_LOG) $(ECO_LOGS)/$(ECO).log'
	@grep -h "^$(ECO)" $(ECO_LOGS)/$(ECO).log

# the release's final and gds stages on the changed database
eco-final: eco-layout
	@$(STAGE) $(ECO)_final $(ECO_STAMPS) $(ECO_RESULTS)/eco.odb flow/final.tcl $(LATE_SETTINGS) -- \
	  sh -c '$(ECO_ENV) $(PNR) flow/final.tcl > $(ECO_LOGS)/final.log 2>&1 || { tail -20 $(ECO_LOGS)/final.log; exit 1; }; \
	         $(CHECK_PNR_LOG) $(ECO_LOGS)/final.log'
	@grep -h "^final\|^Design area" $(ECO_LOGS)/final.log
	@grep -v -E "^ *(FILLER|DECAP|TAPCELL)" $(ECO_RESULTS)/final.v > $(ECO_RESULTS)/final_cells.v
	@scripts/vt_share.sh $(ECO_RESULTS)/final_cells.v $(SLVT_MAX_PCT)

eco-gds: eco-final
	@$(STAGE) $(ECO)_gds $(ECO_STAMPS) $(ECO_RESULTS)/final.def flow/gds.py flow/closing.mk -- \
	  sh -c 'RESULTS=$(ECO_RESULTS) klayout -zz -r flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }'
	@tail -1 $(ECO_LOGS)/gds.log

# the patch is refused where the netlists differ otherwise than expected: once with the
# release's own synthesis in place of the new one, and once with a change left unnamed
ECO_CHECKS = $(ECO_BUILD)/check_tests

eco-check-tests: eco-synth final
	@mkdir -p $(ECO_CHECKS)
	@scripts/expect_failure.sh python3 flow/$(ECO)_patch.py --routed $(RESULTS)/final.v --patched $(SYNTH_DIR)/synth.v \
	  --expect $(foreach name,$(ECO_EXPECTED),"$(name)") --out $(ECO_CHECKS)/unchanged.txt > $(ECO_CHECKS)/unchanged.log 2>&1 \
	  || { cat $(ECO_CHECKS)/unchanged.log; exit 1; }
	@grep "^error: expected changes not found" $(ECO_CHECKS)/unchanged.log
	@scripts/expect_failure.sh python3 flow/$(ECO)_patch.py --routed $(RESULTS)/final.v --patched $(ECO_BUILD)/synth/synth.v \
	  --expect "$(firstword $(ECO_EXPECTED))" --out $(ECO_CHECKS)/unnamed.txt > $(ECO_CHECKS)/unnamed.log 2>&1 \
	  || { cat $(ECO_CHECKS)/unnamed.log; exit 1; }
	@grep "^error: unexpected differences" $(ECO_CHECKS)/unnamed.log

# the patched bench on the patched copy, with the runs of its design.json
ECO_BENCH = env BENCH_SOURCE=$(ECO_SOURCE) sh $(ECO_SOURCE)/tb/run.sh

eco-bench: eco-source
	$(call copy_bench,$(ECO_SOURCE),$(ECO_BENCH))

eco-bench-two-lanes: eco-source
	BENCH_LANES=2 $(ECO_BENCH) $(foreach run,$(TWO_LANE_RUNS),"+test=$(run) +cases=tests/cases/two_lanes +lanes=2$(if $(filter two_channels,$(run)), $(ECO_FLAG_ARGS) +flag_cuts)")

# each fault puts back the fault of one finding of the ECO review, or moves the outcome of a
# reset across the end of a level, and the run that covers it must fail with the reason below
ECO_REASON_eco1_e1_clear_at_launch_formats = flags: STATUS 00000062 at the end of level 0 of tests/cases/sat_flags, the model's MERGE_SAT 1 SMOOTH_SAT 0 expected
ECO_REASON_eco1_e2_flags_from_start_formats = flags: STATUS 00000003 while a level runs, MERGE_SAT 1 SMOOTH_SAT 0 of the last level that set DONE
ECO_REASON_eco1_e3_clk_flag_reset_done_race = flags: STATUS 00000002 at the end of level 0 of tests/cases/done_race, the model's MERGE_SAT 1 SMOOTH_SAT 1 expected
ECO_REASON_eco1_e3_no_done_under_reset_done_race = done_race: write at the edge that sets DONE, with rst_n 2.0 ns before it: STATUS 00000000 two edges later, 00000002 expected
ECO_REASON_eco1_status_reset_late_odd_height = flags: first read after rst_n 6.0 ns before the edge that sets DONE: STATUS 00000002, 00000000 expected
ECO_REASON_eco1_status_reset_late_two_channels = flags: first read after rst_n before the last output word: STATUS 00000002, 00000000 expected
ECO_FAULT_LOG = build/$(ECO)/tb_$(1)/logs/test=$(2),flags=$(3).log
ECO_FAULT = rm -f $(ECO_FAULT_LOG) && scripts/expect_failure.sh env BENCH_PATCH=tests/faults/$(1).patch $(ECO_BENCH) "+test=$(2) +flags=$(3)" \
  && grep -q "^reason: $(ECO_REASON_$(1)_$(2))" $(ECO_FAULT_LOG)

eco-fault-tests: eco-source
	$(call ECO_FAULT,eco1_e1_clear_at_launch,formats,sequence)
	$(call ECO_FAULT,eco1_e2_flags_from_start,formats,sequence)
	$(call ECO_FAULT,eco1_e3_clk_flag_reset,done_race,cut_2ns)
	$(call ECO_FAULT,eco1_e3_no_done_under_reset,done_race,cut_2ns)
	$(call ECO_FAULT,eco1_status_reset_late,odd_height,cut_6ns)
	$(call ECO_FAULT,eco1_status_reset_late,two_channels,cut_last_word)

# release 1.1's views, from the changed database
eco-views: eco-gds
	$(call write_views,$(ECO_BUILD))

# the routed layout with the ECO's new cells marked
eco-picture: eco-gds
	@awk '$$1 == "cell" || $$1 == "flop" { gsub(/[{}]/, "", $$2); print $$2 }' $(ECO_PATCH) > $(ECO_RESULTS)/$(ECO)_cells.txt
	@PICTURE_DEF=$(ECO_RESULTS)/final.def PICTURE_PNG=$(ECO_RESULTS)/final.png PICTURE_MARK=$(ECO_RESULTS)/$(ECO)_cells.txt \
	  klayout -zz -r flow/picture.py > $(ECO_LOGS)/picture.log 2>&1 || { tail -20 $(ECO_LOGS)/picture.log; exit 1; }
	@echo "picture: $(ECO_RESULTS)/final.png, $$(wc -l < $(ECO_RESULTS)/$(ECO)_cells.txt) cells marked"

# a copy of the ECO's layout with STATUS bit 5 read from the clk flag past its cfg_clk copy,
# which crossings must refuse and name; it needs the routed layout, so CI does not run it
eco-crossing-test: eco-gds
	@$(MAKE) -s -f scripts/signoff_checks.mk crossing-test BUILD=$(ECO_BUILD) RESULTS=$(ECO_RESULTS) CROSSING_CONFIG=signoff/$(DESIGN)_$(ECO).toml \
	  CROSSING_FROM=u_merge.saturated CROSSING_TO='u_cfg.cfg_rdata[5]' CROSSING_BYPASS=u_cfg.merge_sat \
	  CROSSING_FROM_CLOCK=clk CROSSING_TO_CLOCK=cfg_clk
