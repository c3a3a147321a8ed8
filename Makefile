DESIGN = fpn_merge
SOURCE_ROOT ?= .

include flow/config.mk
include flow/closing.mk
include tools/tools.mk
# a speed grade's own settings over release 1.1's
ifneq ($(SPEED_GRADE),)
include flow/grade_$(SPEED_GRADE).mk
endif
# a variant's own settings over release 1.1's, such as release 1.3's power recovery
ifneq ($(VARIANT),)
include flow/$(VARIANT).mk
endif

# a release's memory clock delay cells (flow/memory_delay.mk), in release 1.4's build alone
ifneq ($(MEMORY_DELAY_SETTINGS),)
include $(MEMORY_DELAY_SETTINGS)
endif

BUILD = build/$(DESIGN)
SYNTH_DIR = $(BUILD)/synth
RESULTS = $(BUILD)/layout
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps
STAGE = flow/stage.sh
SETTINGS = flow/config.mk tools/tools.mk flow/read_design.tcl $(if $(SPEED_GRADE),flow/grade_$(SPEED_GRADE).mk) \
  $(if $(VARIANT),flow/$(VARIANT).mk $(VARIANT_SETTINGS)) $(MEMORY_DELAY_SETTINGS)
RTL = $(SOURCE_ROOT)/rtl/files.f $(addprefix $(SOURCE_ROOT)/,$(shell cat $(SOURCE_ROOT)/rtl/files.f 2>/dev/null))

export TOP = $(DESIGN)
export NETLIST = $(SYNTH_DIR)/synth.v
export SDC_FILE ?= constraints/func.sdc
export RESULTS REPORTS

.PHONY: all synth floorplan global_place place picture equivalence early check-fanout check-layout check-tests design-files ci clean routed-picture \
  ci-bench ci-eco ci-layout ci-releases \
  bench-two-lanes \
  cts global_route route fill eco final gds base-views views signoff
all: place picture

synth:
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@$(STAGE) synth $(STAMPS) $(RTL) $(SDC_FILE) tools/synth.tcl $(SETTINGS) -- \
	  env SYNTH_DIR=$(SYNTH_DIR) FILE_LIST=$(SOURCE_ROOT)/rtl/files.f SOURCE_ROOT=$(SOURCE_ROOT) SDC=$(SDC_FILE) \
	  $(SYNTH) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@scripts/vt_share.sh $(SYNTH_DIR)/synth.v $(SLVT_MAX_PCT)

# one layout session a stage: name, input database, script
define layout_stage
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@$(STAGE) $(1) $(STAMPS) $(2) flow/$(1).tcl $(3) $(SETTINGS) -- \
	  sh -c '$(PNR) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; $(CHECK_PNR_LOG) $(LOGS)/$(1).log'
endef

floorplan: synth
	$(call layout_stage,floorplan,$(NETLIST),$(SDC_FILE) $(if $(OUTLINE_DEF),flow/outline.tcl $(OUTLINE_DEF)))
	$(call layout_stage,pdn,$(RESULTS)/floorplan.odb,)
ifneq ($(SPARE_MIX),)
	$(call layout_stage,spare,$(RESULTS)/pdn.odb,)
	@grep -h "^spare" $(LOGS)/spare.log
	$(call layout_stage,scan_replace,$(RESULTS)/spare.odb,)
else
	$(call layout_stage,scan_replace,$(RESULTS)/pdn.odb,)
endif

global_place: floorplan
	$(call layout_stage,global_place,$(RESULTS)/scan_replace.odb,flow/checks.tcl $(SDC_FILE))
	$(call layout_stage,scan_stitch,$(RESULTS)/global_place.odb,$(if $(SPARE_MIX),flow/spare_clock.tcl))
	$(if $(SPARE_MIX),@grep -h "^spare" $(LOGS)/scan_stitch.log)

place: global_place
	$(call layout_stage,detail_place,$(RESULTS)/scan_stitch.odb,flow/checks.tcl $(SDC_FILE))
	@$(STAGE) report_place $(STAMPS) $(RESULTS)/place.odb flow/report_place.tcl $(SDC_FILE) constraints/shift.sdc $(SETTINGS) -- \
	  sh -c 'for mode in func shift; do MODE=$$mode $(PNR) flow/report_place.tcl > $(LOGS)/report_place_$$mode.log 2>&1 || exit 1; \
	         $(CHECK_PNR_LOG) $(LOGS)/report_place_$$mode.log || exit 1; done'
	@grep -h "^mode\|^worst slack\|^tns\|^Design area" $(LOGS)/report_place_*.log
	@scripts/vt_share.sh $(RESULTS)/place.v $(SLVT_MAX_PCT)

picture: place
	@$(STAGE) picture $(STAMPS) $(RESULTS)/place.def flow/picture.py -- \
	  sh -c 'PICTURE_DEF=$(RESULTS)/place.def PICTURE_PNG=$(RESULTS)/place.png klayout -zz -r flow/picture.py > $(LOGS)/picture.log 2>&1'
	@echo "picture: $(RESULTS)/place.png"

# the routed layout, as doc/images/layout.png shows it
routed-picture: gds
	@$(STAGE) routed_picture $(STAMPS) $(RESULTS)/final.def flow/picture.py -- \
	  sh -c 'PICTURE_DEF=$(RESULTS)/final.def PICTURE_PNG=$(RESULTS)/final.png klayout -zz -r flow/picture.py > $(LOGS)/routed_picture.log 2>&1'
	@echo "picture: $(RESULTS)/final.png"

# clock tree to gds; these stages time both modes at both corners
LATE_SETTINGS = $(SETTINGS) flow/closing.mk flow/scenes.tcl flow/report_timing.tcl flow/memory_lead.tcl $(PNR_SETTINGS) \
  $(SDC_FILE) constraints/shift.sdc
VIEWS = $(BUILD)/views

cts: place
	$(call layout_stage,cts,$(RESULTS)/place.odb,$(LATE_SETTINGS))
	@grep -h "^cts \|^Design area" $(LOGS)/cts.log
	@scripts/vt_share.sh $(RESULTS)/cts.v $(SLVT_MAX_PCT)

global_route: cts
	$(call layout_stage,global_route,$(RESULTS)/cts.odb,$(LATE_SETTINGS))
	@grep -h "^global_route \|^Design area\|overflow" $(LOGS)/global_route.log

route: global_route
	$(call layout_stage,detail_route,$(RESULTS)/global_route.odb,$(LATE_SETTINGS))
	@grep -h "^antenna" $(LOGS)/detail_route.log

fill: route
	$(call layout_stage,fill,$(RESULTS)/route.odb,$(LATE_SETTINGS))

eco: fill
	$(call layout_stage,eco,$(RESULTS)/fill.odb,$(LATE_SETTINGS) flow/memory_delay.tcl)
	@grep -h "^eco" $(LOGS)/eco.log

final: eco
	$(call layout_stage,final,$(RESULTS)/eco.odb,$(LATE_SETTINGS))
	@grep -h "^final\|^Design area" $(LOGS)/final.log
	@grep -v -E "^ *(FILLER|DECAP|TAPCELL)" $(RESULTS)/final.v > $(RESULTS)/final_cells.v
	@scripts/vt_share.sh $(RESULTS)/final_cells.v $(SLVT_MAX_PCT)

gds: final
	@$(STAGE) gds $(STAMPS) $(RESULTS)/final.def flow/gds.py flow/closing.mk -- \
	  sh -c 'klayout -zz -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }'
	@tail -1 $(LOGS)/gds.log

# hand-off views of the layout in build folder $(1), with timing models from constraints without
# the port drivers, which belong to the parent; a LEF in $(2) fixes the outline and pins
define write_views
	@mkdir -p $(1)/views $(1)/views_sdc $(1)/logs
	@grep -v "^set_driving_cell" $(SDC_FILE) > $(1)/views_sdc/func_views.sdc
	@$(STAGE) views $(1)/stamps $(1)/layout/final.odb $(1)/layout/final.spef $(1)/views_sdc/func_views.sdc flow/views.tcl $(SETTINGS) -- \
	  sh -c 'for corner in ss ff; do CORNER=$$corner RESULTS=$(1)/layout VIEWS=$(1)/views VIEWS_SDC=$(1)/views_sdc/func_views.sdc $(PNR) flow/views.tcl \
	         > $(1)/logs/views_$$corner.log 2>&1 || { tail -20 $(1)/logs/views_$$corner.log; exit 1; }; done'
	@cp $(1)/layout/final.gds $(1)/views/$(DESIGN).gds
	@cp $(1)/layout/final.spef $(1)/views/$(DESIGN).spef
	@cp $(1)/layout/final.v $(1)/views/$(DESIGN).v
	@python3 flow/chain_view.py $(1)/layout/scan_chains_cts.txt $(1)/layout/final.v > $(1)/views/$(DESIGN)_scan_chains.txt
	@cp $(SDC_FILE) $(1)/views/$(DESIGN)_func.sdc
	@cp constraints/shift.sdc $(1)/views/$(DESIGN)_shift.sdc
	@ls $(1)/views
	@$(MAKE) -s -f scripts/signoff_checks.mk views-check BUILD=$(1) VIEWS_DIR=$(1)/views VIEWS_REFERENCE_LEF=$(2)
endef

# release 1.0's views, from the base layout
base-views: gds
	$(call write_views,$(BUILD))

# the views of the current release, 1.1
views: eco-views

# SIGNOFF_FLAGS such as --release or --record are passed on to the sign-off run
SIGNOFF_FLAGS ?=

# the layouts of the six releases are built one after the other, then the six configurations'
# sign-offs and the own checks on their layouts run in SIGNOFF_STREAMS streams side by side, each
# sign-off on SIGNOFF_CORES cores, whichever fails
SIGNOFF_STREAMS ?= 3
SIGNOFF_CORES ?= 5
SIGNOFF_CONFIGS = $(DESIGN) $(DESIGN)_$(ECO) $(GRADE_NAME) $(LP_NAME) $(SPARE_NAME) $(ECO2_NAME)
SIGNOFF_STATUS = build/signoff_status

signoff:
	@$(MAKE) -s gds base-views views grade-views lp-views spare-views eco2-views
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	@start=$$(date +%s); \
	$(MAKE) -k -j $(SIGNOFF_STREAMS) $(addprefix signoff-,$(SIGNOFF_CONFIGS)); \
	echo "sign-offs and own checks: $$(( $$(date +%s) - start )) s, $(SIGNOFF_STREAMS) streams of $(SIGNOFF_CORES) cores"
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  echo "$$config: $$(cat $(SIGNOFF_STATUS)/$$config 2>/dev/null || echo 'not run')"; \
	  grep -qx "signoff pass, own checks pass" $(SIGNOFF_STATUS)/$$config 2>/dev/null || status=1; \
	done; \
	case "$(SIGNOFF_FLAGS)" in *--record*) \
	  for config in $(SIGNOFF_CONFIGS); do \
	    grep -q "^$$config," runs/signoff.csv || { echo "runs/signoff.csv has no rows of $$config"; status=1; }; \
	  done;; esac; \
	exit $$status

# one configuration's sign-off, then the own checks on its layout (SIGNOFF_OWN_CHECKS_name,
# set at the end of this file, where the release names are known); both run whichever fails
signoff-%:
	@[ -n "$(SIGNOFF_OWN_CHECKS_$*)" ] || { echo "no own checks are set for $*"; exit 1; }
	@mkdir -p $(SIGNOFF_STATUS)
	@signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) > $(SIGNOFF_STATUS)/$*.log 2>&1; \
	signoff=$$?; tail -3 $(SIGNOFF_STATUS)/$*.log; \
	$(MAKE) -s $(SIGNOFF_OWN_CHECKS_$*) > $(SIGNOFF_STATUS)/$*_own_checks.log 2>&1; \
	own=$$?; tail -3 $(SIGNOFF_STATUS)/$*_own_checks.log; \
	echo "signoff $$([ $$signoff -eq 0 ] && grep -q '^SIGNOFF PASS' $(SIGNOFF_STATUS)/$*.log && echo pass || echo fail), own checks $$([ $$own -eq 0 ] && echo pass || echo fail)" \
	  > $(SIGNOFF_STATUS)/$*; \
	echo "$*: $$(cat $(SIGNOFF_STATUS)/$*)"; \
	[ $$signoff -eq 0 ] && [ $$own -eq 0 ]

equivalence: global_place
	@$(STAGE) equivalence $(STAMPS) $(RESULTS)/scan_func.v $(RTL) tools/equivalence.sh -- \
	  tools/equivalence.sh $(BUILD)/equivalence $(RESULTS)/scan_func.v $(SOURCE_ROOT)

early: place
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/place.def

check-fanout: place
	scripts/check_fanout.sh $(RESULTS)/place.def

check-layout: place
	scripts/check_layout.sh $(RESULTS)/place.def $(RESULTS)/scan_chains.txt

# the bench on a 2-lane copy of the RTL, with cases that the model writes for 2 lanes
TWO_LANE_RUNS = two_channels odd_height backpressure

bench-two-lanes:
	BENCH_LANES=2 tb/run.sh $(foreach run,$(TWO_LANE_RUNS),"+test=$(run) +cases=tests/cases/two_lanes +lanes=2")

check-tests:
	scripts/expect_failure.sh scripts/check_fanout.sh tests/cases/fanout_over/place.def
	scripts/expect_failure.sh scripts/check_layout.sh tests/cases/layout_bad/place.def tests/cases/layout_bad/scan_chains.txt
	scripts/expect_failure.sh scripts/vt_share.sh tests/cases/slvt_over/netlist.v $(SLVT_MAX_PCT)
	scripts/expect_failure.sh $(CHECK_PNR_LOG) tools/log_excerpts/unmatched_constraints.log
	scripts/expect_failure.sh env BENCH_LANES=2 tb/run.sh "+test=odd_height +lanes=2"
	grep -q "^reason: counts.hex level 0: 720 smoothed words" "build/tb_lanes_2/logs/test=odd_height,lanes=2.log"
	scripts/expect_failure.sh env BENCH_LANES=2 tb/run.sh "+test=odd_height +cases=tests/cases/two_lanes_bad +lanes=2"
	grep -q "^reason: merged word 0 " "build/tb_lanes_2/logs/test=odd_height,cases=tests_cases_two_lanes_bad,lanes=2.log"
	scripts/expect_failure.sh env BENCH_PATCH=tests/cases/done_race_bad/clear_wins.patch tb/run.sh done_race
	grep -q "^reason: done_race: write at the edge that sets DONE: STATUS 00000000" build/tb_clear_wins/logs/test=done_race.log
	rm -f build/tb_done_set_two_cycles/logs/test=done_race.log build/tb_done_clear_late/logs/test=done_race.log
	scripts/expect_failure.sh env BENCH_PATCH=tests/faults/done_set_two_cycles.patch tb/run.sh done_race
	grep -q "^reason: done_race: write one edge after the edge that sets DONE: STATUS 00000002 two edges later, 00000000 expected" \
	  build/tb_done_set_two_cycles/logs/test=done_race.log
	scripts/expect_failure.sh env BENCH_PATCH=tests/faults/done_clear_late.patch tb/run.sh done_race
	grep -q "^reason: done_race: write at the edge that sets DONE: STATUS 00000000 two edges later, 00000002 expected" \
	  build/tb_done_clear_late/logs/test=done_race.log
	scripts/expect_failure.sh tb/run.sh "+test=done_race +ready_pct=30"
	grep -q "^reason: done_race: the write cannot be placed" "build/tb/logs/test=done_race,ready_pct=30.log"

# CI: five streams side by side once the shared inputs (the two ECOs' patched copies and the base
# floorplan) are built; the benches of rtl/ stay in one stream, since they share build/tb*
CI_STREAMS = ci-bench ci-eco ci-eco2 ci-layout ci-releases

ci:
	@start=$$(date +%s); \
	$(MAKE) eco-source eco2-source floorplan && $(MAKE) -k -j 5 $(CI_STREAMS); status=$$?; \
	echo "ci: $$(( $$(date +%s) - start )) s"; exit $$status

ci-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants
	$(MAKE) bench-two-lanes check-tests

ci-eco:
	signoff run signoff/$(DESIGN)_$(ECO).toml --only lock,design,bench,coverage,mutants
	$(MAKE) eco-bench-two-lanes eco-fault-tests

ci-eco2:
	signoff run signoff/$(ECO2_NAME).toml --only lock,design,bench,coverage,mutants
	$(MAKE) eco2-bench-two-lanes eco2-fault-tests

ci-layout:
	$(MAKE) global_place equivalence
	$(MAKE) place early check-layout own-check-tests

ci-releases:
	$(MAKE) grade-sdc-check grade-design
	signoff run signoff/$(GRADE_NAME).toml --only lock,design
	$(MAKE) grade-early grade-check-layout grade-check-layout-test
	signoff run signoff/$(LP_NAME).toml --only lock,design
	$(MAKE) lp-early lp-check-layout
	signoff run signoff/$(SPARE_NAME).toml --only lock,design
	$(MAKE) spare-early spare-check-layout
	$(MAKE) eco2-early eco2-check-layout

design-files: rtl/files.f
	python3 -c 'import json; design = json.load(open("design.json")); \
	  design["files"] = [line.strip() for line in open("rtl/files.f") if line.strip()]; \
	  open("design.json", "w").write(json.dumps(design, indent=2) + "\n")'

clean:
	rm -rf $(BUILD)

# the project's own sign-off checks
-include scripts/signoff_checks.mk

include flow/release_targets.mk
include eco/eco1.mk
include grade/grade_1250.mk
include lp/lp.mk
include spare/spare.mk
include eco/eco2.mk

# the own checks of each configuration in make signoff
SIGNOFF_OWN_CHECKS_$(DESIGN) = own-checks
SIGNOFF_OWN_CHECKS_$(DESIGN)_$(ECO) = own-checks BUILD=$(ECO_BUILD) CHECK_SOURCE=$(ECO_SOURCE)
SIGNOFF_OWN_CHECKS_$(GRADE_NAME) = grade-own-checks
SIGNOFF_OWN_CHECKS_$(LP_NAME) = lp-own-checks
SIGNOFF_OWN_CHECKS_$(SPARE_NAME) = spare-own-checks
SIGNOFF_OWN_CHECKS_$(ECO2_NAME) = eco2-own-checks
