# the layout targets of a release that is built from the patched copy of the RTL in the outline
# and with the pins of the base floorplan. Arguments: the targets' prefix, the make command of the
# release's build, what its synthesis needs first, its configuration's name and its build folder.
define release_targets
.PHONY: $(1)-synth $(1)-place $(1)-picture $(1)-cts $(1)-global-route $(1)-gds $(1)-routed-picture $(1)-early $(1)-check-layout

$(1)-synth: $(3)
	@$(2) synth

# the floorplan takes the base floorplan's outline and pins
$(1)-place: $(3) floorplan
	@$(2) place

$(1)-picture: $(3) floorplan
	@$(2) picture

$(1)-cts: $(3) floorplan
	@$(2) cts

$(1)-global-route: $(3) floorplan
	@$(2) global_route

$(1)-gds: $(3) floorplan
	@$(2) gds

$(1)-routed-picture: $(3) floorplan
	@$(2) routed-picture

$(1)-early: $(1)-place
	signoff run signoff/$(4).toml --early $(5)/layout/place.def

# the floorplan check holds the build to the base floorplan's die, pins and macros
$(1)-check-layout: $(1)-place
	@$(2) check-layout
endef

# the fixed-latency and power reports of such a release in runs/, from its last own checks.
# Arguments: the targets' prefix, the make command of its build, its configuration's name, and
# its patched copy if not ECO 1's.
define release_reports
.PHONY: $(1)-reports
$(1)-reports:
	@$(2) latency-report LATENCY_REPORT=runs/fixed_latency_$(1).rst \
	  REPORT_COMMAND='make $(1)-own-checks; make $(1)-reports RUN_NAME="$$(RUN_NAME)" RUN_COMMIT=$$(RUN_COMMIT)'
	@$(2) power-summary POWER_SUMMARY=runs/power_$(1).rst POWER_LIMITS=signoff/$(3).limits.toml \
	  CHECK_SOURCE=$(or $(4),$$(ECO_SOURCE)) REPORT_COMMAND='make $(1)-own-checks; make $(1)-reports RUN_NAME="$$(RUN_NAME)" RUN_COMMIT=$$(RUN_COMMIT)'
endef
