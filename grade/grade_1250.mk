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
  grade-routed-picture grade-own-checks grade-early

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

grade-synth: grade-design
	@$(GRADE_MAKE) synth

# the grade's floorplan takes the base floorplan's outline and pins
grade-place: grade-design floorplan
	@$(GRADE_MAKE) place

grade-picture: grade-design floorplan
	@$(GRADE_MAKE) picture

grade-cts: grade-design floorplan
	@$(GRADE_MAKE) cts

grade-global-route: grade-design floorplan
	@$(GRADE_MAKE) global_route

grade-gds: grade-design floorplan
	@$(GRADE_MAKE) gds

grade-routed-picture: grade-design floorplan
	@$(GRADE_MAKE) routed-picture

grade-early: grade-place
	signoff run signoff/$(GRADE_NAME).toml --early $(GRADE_BUILD)/layout/place.def

# the grade's views, held to release 1.1's LEF: size, pins and supply pins
grade-views: grade-gds eco-views
	@$(GRADE_MAKE) grade-write-views

grade-write-views:
	$(call write_views,$(GRADE_BUILD),$(ECO_BUILD)/views/$(DESIGN).lef)

grade-own-checks:
	@$(GRADE_MAKE) own-checks CHECK_SOURCE=$(ECO_SOURCE) POWER_BENCH_ARGS=+period_ns=$(GRADE_PERIOD_NS)
