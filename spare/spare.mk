# release 1.4: release 1.3 built again with spare modules in its base layers (flow/spare.mk), from
# the patched copy of the RTL in release 1.1's outline and with its pins, and with delay cells at
# the memory clock pins that the routed trim leaves early (flow/memory_delay.mk)
SPARE = spare
SPARE_NAME = $(DESIGN)_$(SPARE)
SPARE_BUILD = build/$(SPARE_NAME)
SPARE_MAKE = $(MAKE) -s VARIANT=$(SPARE) BUILD=$(SPARE_BUILD) SOURCE_ROOT=$(ECO_SOURCE) MEMORY_DELAY_SETTINGS=flow/memory_delay.mk

.PHONY: spare-views spare-write-views spare-own-checks spare-marked-picture

$(eval $(call release_targets,spare,$$(SPARE_MAKE),eco-source,$(SPARE_NAME),$(SPARE_BUILD)))

# the bounds of release 1.3's power check hold for release 1.4
spare-own-checks:
	@$(SPARE_MAKE) own-checks spare-check CHECK_SOURCE=$(ECO_SOURCE) POWER_LOAD_MAX_MW=$(LP_LOAD_MAX_MW) POWER_IDLE_MAX_MW=$(LP_IDLE_MAX_MW)

# release 1.4's views, held to release 1.1's LEF, and the list of spare cells for a metal fix
spare-views: spare-gds eco-views
	@$(SPARE_MAKE) spare-write-views

# the views of a build with spare modules and their list. Argument: the build folder.
define spare_views
	$(call write_views,$(1),$(ECO_BUILD)/views/$(DESIGN).lef)
	@LAYOUT_DEF=$(1)/layout/final.def SPARE_CELLS=$(1)/views/$(DESIGN)_spare_cells.txt \
	  $(PNR) scripts/spare_list.tcl > $(1)/logs/spare_list.log 2>&1 || { tail -5 $(1)/logs/spare_list.log; exit 1; }
	@grep "^spare cells listed" $(1)/logs/spare_list.log
endef

spare-write-views:
	$(call spare_views,$(SPARE_BUILD))

# the fixed-latency and power reports in runs/, from the last own checks, against release 1.3's
# locked limits
$(eval $(call release_reports,spare,$$(SPARE_MAKE),$(LP_NAME)))

# the routed layout with every spare cell drawn as a black mark, as doc/images/layout_spare.png
# shows it
define spare_picture
	@PICTURE_DEF=$(1)/layout/final.def PICTURE_PNG=$(1)/layout/final_spare.png \
	  PICTURE_MARK=$(1)/layout/spare_modules.txt klayout -zz -r flow/picture.py > $(1)/logs/picture_spare.log 2>&1 \
	  || { tail -5 $(1)/logs/picture_spare.log; exit 1; }
	@echo "picture: $(1)/layout/final_spare.png"
endef

spare-marked-picture: spare-gds
	$(call spare_picture,$(SPARE_BUILD))
