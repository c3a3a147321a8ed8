DESIGN ?= fpn_merge
BUILD ?= build/$(DESIGN)
RESULTS ?= $(BUILD)/layout
ifndef PLATFORM_DIR
include flow/config.mk flow/closing.mk
endif
include tools/checks.mk

CHECKS ?= $(BUILD)/checks
KIT_MODELS = $(PLATFORM_DIR)/verilog

# the final netlist once the layout is routed, else the placed one
LAYOUT_NETLIST ?= $(firstword $(wildcard $(RESULTS)/final.v) $(RESULTS)/scan.v)
CHAIN_FILE ?= $(firstword $(wildcard $(RESULTS)/scan_chains_cts.txt) $(RESULTS)/scan_chains.txt)
SYNTH_NETLIST ?= $(BUILD)/synth/synth.v

.PHONY: spare-check slvt-leakage slack-scope source-lists own-checks own-check-tests scan-shift xprop power-ratio power-report stage-report clock-report lanes-check crossing-test views-check instance-report hold-classes \
  latency-report power-summary

own-checks: scan-shift xprop power-ratio stage-report clock-report lanes-check instance-report

# cell models
# the kit models only RVT, so LVT and SLVT are copies under their own names. Clock buffers
# and gates take no time in these models and race the registers that they clock, so every
# flop and latch output of the copy is 10 ps late.
CELL_SOURCES = $(addprefix $(KIT_MODELS)/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
RAM_SOURCES = $(KIT_MODELS)/fakeram_256x128.v $(KIT_MODELS)/fakeram_256x64.v
CELL_LIST = $(CHECKS)/cells/files.f

$(CELL_LIST): $(CELL_SOURCES) $(RAM_SOURCES) models/fakeregfile_64x64.v
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  for source in $(CELL_SOURCES); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/buf (\(QN*\), int_fwire_\(IQN*\));/buf #0.01 (\1, int_fwire_\2);/' \
	      $$source > $(@D)/$$(basename $$source .v)_$$vt.v; \
	  done; \
	done
	@# the kit's fakeram model ORs each write into the old word
	@for source in $(RAM_SOURCES); do \
	  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $$source > $(@D)/$$(basename $$source); \
	done
	@ls $(@D)/*.v > $@
	@echo models/fakeregfile_64x64.v >> $@

# a simulation passes on exit 0 with its verdict line; the log's summary lines are shown either way
# arguments: log, lines to show, verdict
define sim_verdict
status=$$?; grep -E '$(2)' $(1); \
if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(1); then echo "$(3) not reached, see $(1)"; exit 1; fi
endef

scan-shift: $(CELL_LIST)
	@mkdir -p $(CHECKS)/scan_shift
	@echo "scan shift: $(LAYOUT_NETLIST), chains from $(CHAIN_FILE)"
	@{ cat $(CELL_LIST); echo $(LAYOUT_NETLIST); echo scripts/scan_shift.sv; } > $(CHECKS)/scan_shift/files.f
	@$(call check_sim,scan_shift_tb,$(CHECKS)/scan_shift/files.f) +chains=$(CHAIN_FILE) \
	  > $(CHECKS)/scan_shift/sim.log 2>&1; \
	$(call sim_verdict,$(CHECKS)/scan_shift/sim.log,^(chain|FAULT|SCAN|ERROR|.*error),SCAN SHIFT PASS)

# the design's sources, from the checkout or from a patched copy of its rtl/ and tb/
CHECK_SOURCE ?= .
# the build's functional constraints
FUNC_SDC = $(or $(SDC_FILE),constraints/func.sdc)
RTL_LIST = $(CHECKS)/source/rtl.f
TB_LIST = $(CHECKS)/source/tb.f

source-lists:
	@mkdir -p $(CHECKS)/source
	@sed 's|^|$(CHECK_SOURCE)/|' $(CHECK_SOURCE)/rtl/files.f > $(RTL_LIST)
	@sed 's|^|$(CHECK_SOURCE)/|' $(CHECK_SOURCE)/tb/files.f > $(TB_LIST)

# four states on the RTL and on the synthesized netlist
XPROP_DESIGNS ?= rtl netlist

xprop: $(CELL_LIST) source-lists
	@mkdir -p $(CHECKS)/xprop
	@{ cat $(CELL_LIST) $(RTL_LIST); echo scripts/xprop.sv; } > $(CHECKS)/xprop/rtl.f
	@{ cat $(CELL_LIST); echo $(SYNTH_NETLIST); echo scripts/xprop.sv; } > $(CHECKS)/xprop/netlist.f
	@failed=0; \
	for design in $(XPROP_DESIGNS); do \
	  echo "xprop on $$design: $$(tail -2 $(CHECKS)/xprop/$$design.f | head -1)"; \
	  $(call check_sim,xprop_tb,$(CHECKS)/xprop/$$design.f) > $(CHECKS)/xprop/$$design.log 2>&1; \
	  ( $(call sim_verdict,$(CHECKS)/xprop/$$design.log,^(xprop|FAULT|XPROP|ERROR|.*error),XPROP PASS) ) || failed=1; \
	done; \
	exit $$failed

# the routed database and its parasitics once they exist, else the placed database
STAGE_DB ?= $(firstword $(wildcard $(RESULTS)/final.odb) $(RESULTS)/place.odb)
STAGE_SPEF ?= $(if $(findstring final.odb,$(STAGE_DB)),$(wildcard $(RESULTS)/final.spef))
STAGE_SDC ?= $(FUNC_SDC)

stage-report:
	@mkdir -p $(CHECKS)/stage_report
	@CHECK_DB=$(STAGE_DB) CHECK_SPEF=$(STAGE_SPEF) CHECK_SDC=$(STAGE_SDC) STAGE_TABLE=$(CHECKS)/stage_report/registers.txt \
	  STAGE_SUMMARY=$(CHECKS)/stage_report/stages.txt $(CHECK_PNR) scripts/stage_report.tcl > $(CHECKS)/stage_report/report.log 2>&1; \
	status=$$?; grep -E '^(stage|  |smoothing|merge|FAULT|register|STAGE|Error|\[ERROR)' $(CHECKS)/stage_report/report.log; \
	[ $$status -eq 0 ] && grep -q '^STAGE REPORT PASS' $(CHECKS)/stage_report/report.log

# the stage report of the last own checks as runs/fixed_latency.rst, for the named run
RUN_NAME ?=
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)
LATENCY_REPORT ?= runs/fixed_latency.rst
# the commands that a generated report names as its source
REPORT_COMMAND ?= make own-checks; make $@ RUN_NAME="$(RUN_NAME)" RUN_COMMIT=$(RUN_COMMIT)

latency-report:
	@[ -n "$(RUN_NAME)" ] || { echo "latency report: RUN_NAME names no run"; exit 1; }
	@python3 scripts/fixed_latency_report.py --stages $(CHECKS)/stage_report/stages.txt --log $(CHECKS)/stage_report/report.log \
	  --run "$(RUN_NAME)" --commit "$(RUN_COMMIT)" --output $(LATENCY_REPORT) \
	  --command '$(REPORT_COMMAND)'

# the routed database at SS; insertion delay and register skew as shares of each clock's period
CLOCK_DB ?= $(STAGE_DB)
CLOCK_SPEF ?= $(STAGE_SPEF)
CLOCK_SDC ?= $(FUNC_SDC)
CLOCK_LATENCY_SHARE ?= 50
CLOCK_SKEW_SHARE ?= 10

clock-report:
	@mkdir -p $(CHECKS)/clock_report
	@CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_SDC=$(CLOCK_SDC) CLOCK_LATENCY_SHARE=$(CLOCK_LATENCY_SHARE) \
	  CLOCK_SKEW_SHARE=$(CLOCK_SKEW_SHARE) $(CHECK_PNR) scripts/clock_report.tcl > $(CHECKS)/clock_report/report.log 2>&1; \
	status=$$?; grep -E '^(clock|utilization|  |FAULT|CLOCK|Error|\[ERROR)' $(CHECKS)/clock_report/report.log; \
	[ $$status -eq 0 ] && grep -q '^CLOCK REPORT PASS' $(CHECKS)/clock_report/report.log

# the final layout with its parasitics once they exist, else the placed one
POWER_NETLIST ?= $(firstword $(wildcard $(RESULTS)/final.v) $(RESULTS)/place.v)
POWER_DEF ?= $(firstword $(wildcard $(RESULTS)/final.def) $(RESULTS)/place.def)
POWER_SPEF ?= $(if $(findstring final.def,$(POWER_DEF)),$(wildcard $(RESULTS)/final.spef))
POWER_CASES ?= tests/cases
# a speed grade runs the bench at its own clk period
POWER_BENCH_ARGS ?=

# the windows come from the workload on the RTL. The simulator counts activity from a time
# to the end of the run, so the full-load window is the run from its start less the run from
# its end, and the idle window closes the run.
power-ratio: $(CELL_LIST) source-lists
	@mkdir -p $(CHECKS)/power
	@{ cat $(CELL_LIST) $(RTL_LIST) $(TB_LIST); } > $(CHECKS)/power/rtl.f
	@# the layout stages may rewrite these files meanwhile
	@cp $(POWER_NETLIST) $(CHECKS)/power/netlist.v
	@cp $(POWER_DEF) $(CHECKS)/power/layout.def
	@{ cat $(CELL_LIST); echo $(CHECKS)/power/netlist.v; cat $(TB_LIST); } > $(CHECKS)/power/netlist.f
	@$(call check_sim,fpn_merge_tb,$(CHECKS)/power/rtl.f) +test=workload +cases=$(POWER_CASES) $(POWER_BENCH_ARGS) > $(CHECKS)/power/rtl.log 2>&1; \
	$(call sim_verdict,$(CHECKS)/power/rtl.log,^FIGURE,BENCH PASS)
	@set -e; \
	figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(CHECKS)/power/rtl.log; }; \
	load_start=$$(figure load_start_ns); load_end=$$(figure load_end_ns); idle_start=$$(figure idle_start_ns); \
	[ -n "$$load_start" ] && [ -n "$$load_end" ] && [ -n "$$idle_start" ] || { echo "power: no windows in $(CHECKS)/power/rtl.log"; exit 1; }; \
	echo "power: workload on $(POWER_NETLIST), full load $$load_start to $$load_end ns, idle from $$idle_start ns to the end"; \
	for window in load_start:$$load_start load_end:$$load_end idle_start:$$idle_start; do \
	  name=$${window%%:*}; \
	  ( $(call activity_sim,$(CHECKS)/power/$$name.saif,$${window#*:}000,$(CHECKS)/power/netlist.f) \
	      +test=workload +cases=$(POWER_CASES) $(POWER_BENCH_ARGS) > $(CHECKS)/power/$$name.log 2>&1 ) & \
	done; \
	wait; \
	for name in load_start load_end idle_start; do \
	  grep -q '^BENCH PASS' $(CHECKS)/power/$$name.log || { echo "power: the workload fails on the netlist, see $(CHECKS)/power/$$name.log"; exit 1; }; \
	  grep '^FIGURE' $(CHECKS)/power/rtl.log > $(CHECKS)/power/rtl.figures; \
	  grep '^FIGURE' $(CHECKS)/power/$$name.log | cmp -s - $(CHECKS)/power/rtl.figures \
	    || { echo "power: the netlist's windows differ from the RTL's, see $(CHECKS)/power/$$name.log"; exit 1; }; \
	done
	@$(MAKE) -s -f scripts/signoff_checks.mk power-report POWER_NETLIST=$(POWER_NETLIST) POWER_DEF=$(CHECKS)/power/layout.def \
	  POWER_SPEF=$(POWER_SPEF) \
	  LOAD_SAIF="$(CHECKS)/power/load_start.saif $(CHECKS)/power/load_end.saif" IDLE_SAIF=$(CHECKS)/power/idle_start.saif

# the report alone, on given activity files
CHECK_STA = openroad -threads $(CHECK_THREADS) -no_splash -exit
POWER_SDC ?= $(FUNC_SDC)
POWER_SCOPE ?= fpn_merge_tb/dut

power-report:
	@mkdir -p $(CHECKS)/power
	@POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) POWER_NETLIST=$(POWER_NETLIST) POWER_SCOPE=$(POWER_SCOPE) \
	  LOAD_SAIF="$(LOAD_SAIF)" IDLE_SAIF="$(IDLE_SAIF)" POWER_TABLES=$(CHECKS)/power $(CHECK_STA) scripts/power_ratio.tcl > $(CHECKS)/power/power.log 2>&1; \
	status=$$?; grep -E '^(power|load|idle|FAULT|POWER|Error|\[ERROR)' $(CHECKS)/power/power.log; \
	[ $$status -eq 0 ] && grep -q '^POWER RATIO PASS' $(CHECKS)/power/power.log

# the power check's tables of the last own checks as runs/power.rst, for the named run
POWER_SUMMARY ?= runs/power.rst
POWER_LIMITS ?= signoff/$(DESIGN).limits.toml

power-summary:
	@[ -n "$(RUN_NAME)" ] || { echo "power summary: RUN_NAME names no run"; exit 1; }
	@python3 scripts/power_summary.py --tables $(CHECKS)/power --limits $(POWER_LIMITS) --rtl $(CHECK_SOURCE)/rtl/$(DESIGN).sv \
	  --run "$(RUN_NAME)" --commit "$(RUN_COMMIT)" --output $(POWER_SUMMARY) \
	  --command '$(REPORT_COMMAND)'

# instances by class, and what each hold buffer protects
INSTANCE_DEF ?= $(firstword $(wildcard $(RESULTS)/final.def) $(RESULTS)/place.def)

instance-report:
	@mkdir -p $(CHECKS)/instances
	@LAYOUT_DEF=$(INSTANCE_DEF) $(CHECK_PNR) scripts/instance_report.tcl > $(CHECKS)/instances/report.log 2>&1; \
	status=$$?; grep -E '^(instance|  |FAULT|INSTANCE|Error|\[ERROR)' $(CHECKS)/instances/report.log; \
	[ $$status -eq 0 ] && grep -q '^INSTANCE REPORT DONE' $(CHECKS)/instances/report.log

# the spare modules of a routed layout against their stage's listing (flow/spare.tcl)
SPARE_DEF ?= $(firstword $(wildcard $(RESULTS)/final.def) $(RESULTS)/place.def)
SPARE_LIST ?= $(RESULTS)/spare_modules.txt

spare-check:
	@mkdir -p $(CHECKS)/spare
	@[ -n "$(SPARE_REACH)" ] && [ -n "$(SPARE_CAPACITY_DISTANCE)" ] || { echo "spare-check: SPARE_REACH and SPARE_CAPACITY_DISTANCE are not set"; exit 1; }
	@LAYOUT_DEF=$(SPARE_DEF) SPARE_LIST=$(SPARE_LIST) CHAIN_FILE=$(CHAIN_FILE) SPARE_REACH=$(SPARE_REACH) \
	  SPARE_CAPACITY_DISTANCE=$(SPARE_CAPACITY_DISTANCE) $(CHECK_PNR) scripts/spare_check.tcl > $(CHECKS)/spare/report.log 2>&1; \
	status=$$?; grep -E '^(spare|reach|chain|  |FAULT|SPARE|Error|\[ERROR)' $(CHECKS)/spare/report.log; \
	[ $$status -eq 0 ] && grep -q '^SPARE CHECK PASS' $(CHECKS)/spare/report.log

# the hand-off views, read afresh as the parent reads them, against the integration notes
VIEWS_DIR ?= $(BUILD)/views
VIEWS_DOCUMENT ?= doc/integration.rst
# a drop-in's views keep this LEF's size and pins
VIEWS_REFERENCE_LEF ?=

views-check:
	@mkdir -p $(CHECKS)/views
	@python3 scripts/views_check.py --views $(VIEWS_DIR) --name $(DESIGN) --document $(VIEWS_DOCUMENT) \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	  $(if $(VIEWS_REFERENCE_LEF),--reference-lef $(VIEWS_REFERENCE_LEF)) \
	  > $(CHECKS)/views/check.log 2>&1; \
	status=$$?; cat $(CHECKS)/views/check.log; \
	[ $$status -eq 0 ] && grep -q '^VIEWS CHECK PASS' $(CHECKS)/views/check.log

# each check on a bad input of its own: it must fail and name every fault that the input holds
# arguments: check, bad input, variables, expected lines
define expect_faults
@mkdir -p $(CHECKS)/bad
@if $(MAKE) -s -f scripts/signoff_checks.mk $(1) CHECKS=$(CHECKS)/bad $(3) > $(CHECKS)/bad/$(1).log 2>&1; then \
  echo "FAIL: $(1) accepted $(2)"; exit 1; \
fi
@for line in $(4); do \
  grep -q -- "$$line" $(CHECKS)/bad/$(1).log || { echo "FAIL: $(1) on $(2) did not report '$$line', see $(CHECKS)/bad/$(1).log"; exit 1; }; \
done
@echo "ok: $(1) rejected $(2):"; grep '^FAULT' $(CHECKS)/bad/$(1).log | sed 's/^/  /'
endef

# the lane count is checked at elaboration
lanes-check:
	@for lanes in 2 3 4; do scripts/lanes_check.sh $$lanes || exit 1; done

own-check-tests:
	@rm -rf $(CHECKS)/bad/lanes && mkdir -p $(CHECKS)/bad/lanes
	@cp -r rtl models tb scripts $(CHECKS)/bad/lanes/
	@sed -i '/g_lanes_check/,/^  end/d' $(CHECKS)/bad/lanes/rtl/fpn_merge.sv
	@if (cd $(CHECKS)/bad/lanes && scripts/lanes_check.sh 3 > lanes.log 2>&1); then \
	  echo "FAIL: lanes-check accepted an rtl without its lane check"; exit 1; fi
	@grep -q "FAULT: LANES = 3 is not refused" $(CHECKS)/bad/lanes/lanes.log
	@echo "ok: lanes-check rejected an rtl without its lane check"
	$(call expect_faults,scan-shift,tests/cases/scan_shift_bad,\
	  LAYOUT_NETLIST=tests/cases/scan_shift_bad/netlist.v CHAIN_FILE=tests/cases/scan_shift_bad/scan_chains.txt,\
	  "FAULT: chain 3: .*seen 2 cycles. inverted" "FAULT: chain 7: .*never repeats" "FAULT: chain 11: expected 3 cycles")
	$(call expect_faults,xprop,tests/cases/xprop_bad,XPROP_DESIGNS=netlist SYNTH_NETLIST=tests/cases/xprop_bad/netlist.v,\
	  "FAULT: feat_tready is x")
	$(call expect_faults,power-report,tests/cases/power_bad,\
	  POWER_DEF=tests/cases/power_bad/layout.def POWER_SDC=tests/cases/power_bad/clock.sdc \
	  POWER_NETLIST=tests/cases/power_bad/layout.def \
	  LOAD_SAIF=tests/cases/power_bad/load.saif IDLE_SAIF=tests/cases/power_bad/idle.saif,\
	  "FAULT: idle power is")
	@scripts/expect_failure.sh python3 scripts/power_groups.py --tables tests/cases/power_groups_bad \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib 2>&1 | grep -q "cells.txt line 2: 9 fields, expected 10" \
	  || { echo "FAIL: power groups did not refuse tests/cases/power_groups_bad"; exit 1; }
	@echo "ok: power groups rejected a cell table with a short line"
	@rm -rf $(CHECKS)/bad/spare_input
	@python3 tests/cases/spare_bad/make_case.py $(CHECKS)/bad/spare_input
	$(call expect_faults,spare-check,tests/cases/spare_bad,\
	  SPARE_DEF=$(CHECKS)/bad/spare_input/layout.def SPARE_LIST=$(CHECKS)/bad/spare_input/spare_modules.txt \
	  CHAIN_FILE=$(CHECKS)/bad/spare_input/scan_chains.txt SPARE_REACH=20 SPARE_CAPACITY_DISTANCE=30,\
	  "FAULT: spare_0_nor0/A is not tied" "FAULT: spare_0_inv0/Y drives u_near/A" "FAULT: spare_1_dff0 is in a scan chain" \
	  "FAULT: spare_1_xor moved from" "FAULT: u_far lies .* beyond 20 um")
	$(call expect_faults,stage-report,tests/cases/stage_report_bad,\
	  STAGE_DB=tests/cases/stage_report_bad/layout.def STAGE_SDC=tests/cases/stage_report_bad/clock.sdc,\
	  "FAULT: smoothing stage 1 uses" "u_smooth.window drives 30 loads" "FAULT: merge stage 1 uses")
	$(call expect_faults,clock-report,tests/cases/clock_report_bad,\
	  CLOCK_DB=tests/cases/clock_report_bad/layout.def CLOCK_SPEF= CLOCK_SDC=tests/cases/clock_report_bad/clock.sdc,\
	  "FAULT: utilization" "FAULT: clk registers: insertion delay" "FAULT: clk registers: skew" "FAULT: cfg_clk: no register clock pins")
	$(call expect_faults,instance-report,tests/cases/stage_report_bad,INSTANCE_DEF=tests/cases/stage_report_bad/layout.def,\
	  "FAULT: u_smooth.toggle (INVx1_ASAP7_75t_R) has no class")
	@rm -rf $(CHECKS)/bad/views_input
	@python3 tests/cases/views_bad/make_views.py doc/integration.rst tests/cases/views_bad/fpn_merge.lef $(CHECKS)/bad/views_input
	$(call expect_faults,views-check,tests/cases/views_bad,VIEWS_DIR=$(CHECKS)/bad/views_input,\
	  "FAULT: lef pin out_tlast is missing" "FAULT: lef pin cfg_ack is on the north edge")
	@python3 tests/cases/views_bad/move_pin.py tests/cases/views_bad/fpn_merge.lef out_tvalid 0 0.048 $(CHECKS)/bad/views_reference.lef
	$(call expect_faults,views-check,tests/cases/views_bad against a reference with out_tvalid one track north,\
	  VIEWS_DIR=$(CHECKS)/bad/views_input VIEWS_REFERENCE_LEF=$(CHECKS)/bad/views_reference.lef,\
	  "FAULT: lef pin out_tvalid moved: M4 206.952 61.488 207.036 61.512 in the reference")

# a copy of the routed layout with WIDTH bit 3 of the register file wired to its clk register
# past the launch copy, which crossings must refuse and name. it needs the routed layout, so
# CI does not run it
CROSSING_CONFIG ?= signoff/$(DESIGN).toml
CROSSING_DEF ?= $(RESULTS)/final.def
CROSSING_FROM ?= u_cfg.width_reg[3]
CROSSING_TO ?= u_cfg.width[3]
CROSSING_BYPASS ?= u_cfg.launch_width[3]
CROSSING_FROM_CLOCK ?= cfg_clk
CROSSING_TO_CLOCK ?= clk
CROSSING_BAD = $(CHECKS)/bad/crossing

crossing-test:
	@rm -rf $(CROSSING_BAD) && mkdir -p $(CROSSING_BAD)/layout
	@LAYOUT_DEF=$(CROSSING_DEF) BAD_DEF=$(CROSSING_BAD)/layout/final.def CROSSING_FROM='$(CROSSING_FROM)' \
	  CROSSING_TO='$(CROSSING_TO)' CROSSING_BYPASS='$(CROSSING_BYPASS)' \
	  $(CHECK_PNR) scripts/crossing_bad.tcl > $(CROSSING_BAD)/layout.log 2>&1 \
	  && grep '^crossing:' $(CROSSING_BAD)/layout.log \
	  || { tail -5 $(CROSSING_BAD)/layout.log; echo "FAIL: no bad layout from $(CROSSING_DEF)"; exit 1; }
	@if signoff run $(CROSSING_CONFIG) --only crossings -D layout=$(CROSSING_BAD)/layout --out $(CROSSING_BAD)/signoff \
	    > $(CROSSING_BAD)/signoff.log 2>&1; then \
	  echo "FAIL: crossings accepted $(CROSSING_FROM) to $(CROSSING_TO), see $(CROSSING_BAD)/signoff.log"; exit 1; \
	fi
	@grep -q '^SIGNOFF FAIL' $(CROSSING_BAD)/signoff.log \
	  && grep 'fail unlisted/' $(CROSSING_BAD)/signoff.log | grep -q -F '$(CROSSING_FROM) ($(CROSSING_FROM_CLOCK)) to $(CROSSING_TO) ($(CROSSING_TO_CLOCK))' \
	  || { echo "FAIL: crossings did not name $(CROSSING_FROM) to $(CROSSING_TO), see $(CROSSING_BAD)/signoff.log"; exit 1; }
	@echo "ok: crossings rejected $(CROSSING_FROM) to $(CROSSING_TO):"; grep 'fail unlisted/' $(CROSSING_BAD)/signoff.log | sed 's/^ */  /'

# hold endpoints of the clock tree stage by path and mode, as its hold repair found them
HOLD_DB ?= $(RESULTS)/cts.odb

hold-classes:
	@mkdir -p $(CHECKS)/hold_classes
	@CHECK_DB=$(HOLD_DB) $(CHECK_PNR) scripts/hold_classes.tcl > $(CHECKS)/hold_classes/report.log 2>&1; \
	status=$$?; grep -E '^(hold|  |FAULT|HOLD|Error|\[ERROR)' $(CHECKS)/hold_classes/report.log; \
	[ $$status -eq 0 ] && grep -q '^HOLD CLASSES DONE' $(CHECKS)/hold_classes/report.log

# endpoints under a setup slack bound at SS, and the cells on their worst paths
SCOPE_SLACK ?= 89

slack-scope:
	@mkdir -p $(CHECKS)/slack_scope
	@CHECK_DB=$(STAGE_DB) CHECK_SPEF=$(STAGE_SPEF) CHECK_SDC=$(STAGE_SDC) SCOPE_SLACK=$(SCOPE_SLACK) SCOPE_TABLE=$(CHECKS)/slack_scope/endpoints.txt \
	  $(CHECK_PNR) scripts/slack_scope.tcl > $(CHECKS)/slack_scope/report.log 2>&1; \
	status=$$?; grep -E '^(scope|FAULT|SLACK|Error|\[ERROR)' $(CHECKS)/slack_scope/report.log; \
	[ $$status -eq 0 ] && grep -q '^SLACK SCOPE DONE' $(CHECKS)/slack_scope/report.log

# leakage at SS by threshold voltage, the SLVT cells' share among it
LEAKAGE_DEF ?= $(firstword $(wildcard $(RESULTS)/final.def) $(RESULTS)/place.def)

slvt-leakage:
	@mkdir -p $(CHECKS)/leakage
	@LAYOUT_DEF=$(LEAKAGE_DEF) $(CHECK_PNR) scripts/slvt_leakage.tcl > $(CHECKS)/leakage/report.log 2>&1; \
	status=$$?; grep -E '^(slvt|leakage|FAULT|Error|\[ERROR)' $(CHECKS)/leakage/report.log; \
	[ $$status -eq 0 ] && grep -q '^SLVT LEAKAGE DONE' $(CHECKS)/leakage/report.log
