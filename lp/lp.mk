# release 1.3: release 1.1's function at its 889 ps clk, built again from the patched copy of the
# RTL in release 1.1's outline and with its pins, with the settings of flow/lp.mk for power
LP = lp
LP_NAME = $(DESIGN)_$(LP)
LP_BUILD = build/$(LP_NAME)
LP_MAKE = $(MAKE) -s VARIANT=$(LP) BUILD=$(LP_BUILD) SOURCE_ROOT=$(ECO_SOURCE)
# the power bounds of release 1.3, in mW: 85% of release 1.1's full-load figure from the
# project's power check (21.476 mW), and release 1.1's idle figure from the same check
LP_LOAD_MAX_MW = 18.25
LP_IDLE_MAX_MW = 1.421

.PHONY: lp-views lp-write-views lp-own-checks lp-power-groups lp-power-bound-test

$(eval $(call release_targets,lp,$$(LP_MAKE),eco-source,$(LP_NAME),$(LP_BUILD)))

# release 1.3's views, held to release 1.1's LEF: size, pins and supply pins
lp-views: lp-gds eco-views
	@$(LP_MAKE) lp-write-views

lp-write-views:
	$(call write_views,$(LP_BUILD),$(ECO_BUILD)/views/$(DESIGN).lef)

lp-own-checks:
	@$(LP_MAKE) own-checks CHECK_SOURCE=$(ECO_SOURCE) POWER_LOAD_MAX_MW=$(LP_LOAD_MAX_MW) POWER_IDLE_MAX_MW=$(LP_IDLE_MAX_MW)

# standard-cell power by group from the last power check of a build (release 1.3 by default)
POWER_GROUPS_BUILD ?= $(LP_BUILD)

lp-power-groups:
	@python3 scripts/power_groups.py --tables $(POWER_GROUPS_BUILD)/checks/power \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# the bounds fail on release 1.1's own power tables
lp-power-bound-test:
	$(call expect_faults,power-report,release 1.1's layout against release 1.3's bounds,\
	  BUILD=$(ECO_BUILD) CHECKS=$(ECO_BUILD)/checks_lp_bounds POWER_NETLIST=$(ECO_RESULTS)/final.v POWER_DEF=$(ECO_RESULTS)/final.def \
	  POWER_SPEF=$(ECO_RESULTS)/final.spef LOAD_SAIF="$(ECO_BUILD)/checks/power/load_start.saif $(ECO_BUILD)/checks/power/load_end.saif" \
	  IDLE_SAIF=$(ECO_BUILD)/checks/power/idle_start.saif POWER_LOAD_MAX_MW=$(LP_LOAD_MAX_MW) POWER_IDLE_MAX_MW=$(LP_IDLE_MAX_MW),\
	  "FAULT: load window: standard cells")

# the fixed-latency and power reports in runs/, from the last own checks
$(eval $(call release_reports,lp,$$(LP_MAKE),$(LP_NAME)))
