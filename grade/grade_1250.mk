# release 1.2: the 1.25 GHz grade of release 1.1, built again from the patched copy of the RTL
# at its own clk period, in the outline and with the pins of release 1.1
GRADE = 1250
GRADE_NAME = $(DESIGN)_$(GRADE)
GRADE_BUILD = build/$(GRADE_NAME)
GRADE_PERIOD_NS = 0.8
GRADE_PERIOD_PS = 800
GRADE_DESIGN = $(GRADE_BUILD)/design.json
GRADE_MAKE = $(MAKE) -s SPEED_GRADE=$(GRADE) BUILD=$(GRADE_BUILD) SOURCE_ROOT=$(ECO_SOURCE)

.PHONY: grade-sdc-check grade-design grade-synth grade-place grade-picture grade-cts grade-global-route grade-gds grade-views \
  grade-routed-picture grade-own-checks grade-early grade-check-layout grade-check-layout-test grade-reports

# the grade's constraints are generated from release 1.1's and committed; the copy must match
grade-sdc-check:
	@mkdir -p $(GRADE_BUILD)
	@python3 scripts/grade_sdc.py constraints/func.sdc $(GRADE_PERIOD_PS) $(GRADE_BUILD)/func_check.sdc \
	  || exit 1
	@cmp constraints/func_$(GRADE).sdc $(GRADE_BUILD)/func_check.sdc \
	  || { echo "constraints/func_$(GRADE).sdc differs from what scripts/grade_sdc.py writes"; exit 1; }
	@echo "constraints/func_$(GRADE).sdc equals scripts/grade_sdc.py's output"

# the ECO's design.json with clk at the grade's period, in the bench's runs too
$(GRADE_DESIGN): $(ECO_SOURCE)/rtl/files.f scripts/eco_design.py grade/grade_$(GRADE).mk
	@mkdir -p $(@D)
	@python3 scripts/eco_design.py $(ECO_SOURCE) --period-ns $(GRADE_PERIOD_NS) --out $@ $(ECO_RUN_ARGS)
	@echo "grade design: $@"

grade-design: $(GRADE_DESIGN)

$(eval $(call release_targets,grade,$$(GRADE_MAKE),grade-design,$(GRADE_NAME),$(GRADE_BUILD)))

# and fails on an outline with scan_in[0] one track east and u_mbank2 mirrored
GRADE_BAD_OUTLINE = $(GRADE_BUILD)/check_tests/outline.def

grade-check-layout-test: grade-place
	@mkdir -p $(dir $(GRADE_BAD_OUTLINE))
	@sed -e '/^    - scan_in\[0\] /,/;/s/( 200316 42 ) N ;/( 200844 42 ) N ;/' \
	  -e 's/^\(    - u_mbank2.u_macro fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) S ;/\1 FS ;/' \
	  build/fpn_merge/layout/floorplan.def > $(GRADE_BAD_OUTLINE)
	@scripts/expect_failure.sh env OUTLINE_DEF=$(GRADE_BAD_OUTLINE) scripts/check_layout.sh $(GRADE_BUILD)/layout/place.def $(GRADE_BUILD)/layout/scan_chains.txt > $(dir $(GRADE_BAD_OUTLINE))/outline.log 2>&1 \
	  || { cat $(dir $(GRADE_BAD_OUTLINE))/outline.log; exit 1; }
	@grep -q "FAULT: pin scan_in\[0\] is at {M5 200304 0 200328 84}, the outline's at M5 200832 0 200856 84" $(dir $(GRADE_BAD_OUTLINE))/outline.log \
	  && grep -q "FAULT: macro u_mbank2.u_macro is at .* R180, the outline's at .* MX" $(dir $(GRADE_BAD_OUTLINE))/outline.log \
	  || { echo "check-layout did not name the moved pin and the mirrored macro"; cat $(dir $(GRADE_BAD_OUTLINE))/outline.log; exit 1; }
	@echo "ok: check-layout rejected an outline with scan_in[0] moved and u_mbank2 mirrored"

# the grade's views, held to release 1.1's LEF: size, pins and supply pins
grade-views: grade-gds eco-views
	@$(GRADE_MAKE) grade-write-views

grade-write-views:
	$(call write_views,$(GRADE_BUILD),$(ECO_BUILD)/views/$(DESIGN).lef)

grade-own-checks:
	@$(GRADE_MAKE) own-checks CHECK_SOURCE=$(ECO_SOURCE) POWER_BENCH_ARGS=+period_ns=$(GRADE_PERIOD_NS)

# the grade's fixed-latency and power reports in runs/, from its last own checks
grade-reports:
	@$(GRADE_MAKE) latency-report LATENCY_REPORT=runs/fixed_latency_$(GRADE).rst \
	  REPORT_COMMAND='make grade-own-checks; make grade-reports RUN_NAME="$(RUN_NAME)" RUN_COMMIT=$(RUN_COMMIT)'
	@$(GRADE_MAKE) power-summary POWER_SUMMARY=runs/power_$(GRADE).rst POWER_LIMITS=signoff/$(GRADE_NAME).limits.toml \
	  CHECK_SOURCE=$(ECO_SOURCE) REPORT_COMMAND='make grade-own-checks; make grade-reports RUN_NAME="$(RUN_NAME)" RUN_COMMIT=$(RUN_COMMIT)'
