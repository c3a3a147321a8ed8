DESIGN = fpn_merge
SOURCE_ROOT ?= .

include flow/config.mk
include tools/tools.mk

BUILD = build/$(DESIGN)
SYNTH_DIR = $(BUILD)/synth
RESULTS = $(BUILD)/layout
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps
STAGE = flow/stage.sh
SETTINGS = flow/config.mk tools/tools.mk flow/read_design.tcl
RTL = $(SOURCE_ROOT)/rtl/files.f $(addprefix $(SOURCE_ROOT)/,$(shell cat $(SOURCE_ROOT)/rtl/files.f 2>/dev/null))

export TOP = $(DESIGN)
export NETLIST = $(SYNTH_DIR)/synth.v
export SDC_FILE = constraints/func.sdc
export RESULTS REPORTS

.PHONY: all synth floorplan global_place place picture eqcheck early check-fanout check-layout check-tests design-files ci clean
all: place picture

synth:
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@$(STAGE) synth $(STAMPS) $(RTL) constraints/func.sdc tools/synth.tcl $(SETTINGS) -- \
	  env SYNTH_DIR=$(SYNTH_DIR) FILE_LIST=$(SOURCE_ROOT)/rtl/files.f SOURCE_ROOT=$(SOURCE_ROOT) SDC=constraints/func.sdc \
	  $(SYNTH) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@scripts/vt_share.sh $(SYNTH_DIR)/synth.v $(SLVT_MAX_PCT)

# one laypnr session a stage: name, input database, script
define layout_stage
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@$(STAGE) $(1) $(STAMPS) $(2) flow/$(1).tcl $(3) $(SETTINGS) -- \
	  sh -c '$(PNR) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; $(CHECK_PNR_LOG) $(LOGS)/$(1).log'
endef

floorplan: synth
	$(call layout_stage,floorplan,$(NETLIST),constraints/func.sdc)
	$(call layout_stage,pdn,$(RESULTS)/floorplan.odb,)
	$(call layout_stage,scan_replace,$(RESULTS)/pdn.odb,)

global_place: floorplan
	$(call layout_stage,global_place,$(RESULTS)/scan_replace.odb,flow/checks.tcl constraints/func.sdc)
	$(call layout_stage,scan_stitch,$(RESULTS)/global_place.odb,)

place: global_place
	$(call layout_stage,detail_place,$(RESULTS)/scan_stitch.odb,flow/checks.tcl constraints/func.sdc)
	@$(STAGE) report_place $(STAMPS) $(RESULTS)/place.odb flow/report_place.tcl constraints/func.sdc constraints/shift.sdc $(SETTINGS) -- \
	  sh -c 'for mode in func shift; do MODE=$$mode $(PNR) flow/report_place.tcl > $(LOGS)/report_place_$$mode.log 2>&1 || exit 1; \
	         $(CHECK_PNR_LOG) $(LOGS)/report_place_$$mode.log || exit 1; done'
	@grep -h "^mode\|^worst slack\|^tns\|^Design area" $(LOGS)/report_place_*.log
	@scripts/vt_share.sh $(RESULTS)/place.v $(SLVT_MAX_PCT)

picture: place
	@$(STAGE) picture $(STAMPS) $(RESULTS)/place.def flow/picture.py -- \
	  sh -c 'klayout -zz -r flow/picture.py > $(LOGS)/picture.log 2>&1'
	@echo "picture: $(RESULTS)/place.png"

eqcheck: global_place
	@$(STAGE) eqcheck $(STAMPS) $(RESULTS)/scan_func.v $(RTL) tools/eqcheck.sh -- \
	  tools/eqcheck.sh $(BUILD)/eqcheck $(RESULTS)/scan_func.v $(SOURCE_ROOT)

early: place
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/place.def

check-fanout: place
	scripts/check_fanout.sh $(RESULTS)/place.def

check-layout: place
	scripts/check_layout.sh $(RESULTS)/place.def $(RESULTS)/scan_chains.txt

check-tests:
	scripts/expect_failure.sh scripts/check_fanout.sh tests/cases/fanout_over/place.def
	scripts/expect_failure.sh scripts/check_layout.sh tests/cases/layout_bad/place.def tests/cases/layout_bad/scan_chains.txt
	scripts/expect_failure.sh scripts/vt_share.sh tests/cases/slvt_over/netlist.v $(SLVT_MAX_PCT)
	scripts/expect_failure.sh $(CHECK_PNR_LOG) tools/log_excerpts/unmatched_constraints.log

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench
	$(MAKE) global_place eqcheck
	$(MAKE) place early check-layout check-tests

design-files: rtl/files.f
	python3 -c 'import json; design = json.load(open("design.json")); \
	  design["files"] = [line.strip() for line in open("rtl/files.f") if line.strip()]; \
	  open("design.json", "w").write(json.dumps(design, indent=2) + "\n")'

clean:
	rm -rf $(BUILD)
