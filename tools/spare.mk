SPARE_PARTITION := quadrant_spare
SPARE_TOP := lamprey_spare

SPARE_RTL_DIR := $(BUILD)/spare
SPARE_PATCH ?= spare/rtl.patch

# the spare levels are the grade laid out again with spare groups, from a copy of the grade's rtl with
# the spare levels' own mends
quadrant_spare_RTL := $(patsubst $(GRADE_RTL_DIR)/%,$(SPARE_RTL_DIR)/%,$(quadrant_1100_RTL))
quadrant_spare_SDC := constraints/quadrant_spare/flow.sdc
quadrant_spare_MACROS := $(quadrant_MACROS)
quadrant_spare_BLACKBOXES :=
quadrant_spare_VIEWS :=
quadrant_spare_SUPPLY :=
quadrant_spare_GDS = $(CELL_GDS)
quadrant_spare_FLOW := $(wildcard flow/quadrant/*.tcl flow/quadrant_1100/*.tcl flow/quadrant_spare/*.tcl) flow/spares.tcl \
  scripts/coupling_spef.py scripts/coupling_screen.py

lamprey_spare_SDC := constraints/lamprey_spare/layout.sdc
lamprey_spare_MACROS := $(lamprey_compact_MACROS)
lamprey_spare_BLACKBOXES := quadrant
lamprey_spare_VIEWS := $(BUILD)/quadrant_spare/views/quadrant.lef $(BUILD)/quadrant_spare/views/quadrant_slow.lib
lamprey_spare_SUPPLY := $(BUILD)/lamprey_spare/bumps_VDD.vsrc $(BUILD)/quadrant_spare/reports/final_power.txt
lamprey_spare_GDS = $(BUILD)/quadrant_spare/final.gds $(CELL_GDS)
lamprey_spare_FLOW := $(wildcard flow/lamprey/*.tcl flow/lamprey_compact/*.tcl flow/lamprey_1100/*.tcl flow/lamprey_spare/*.tcl) flow/spares.tcl

.PRECIOUS: $(BUILD)/quadrant_spare/final.gds $(BUILD)/lamprey_spare/final.gds


.PRECIOUS: $(SPARE_RTL_DIR)/rtl/files.f

$(SPARE_RTL_DIR)/rtl.stamp: $(GRADE_RTL_DIR)/rtl/files.f FORCE
	$(call stamp,$(GRADE_RTL_DIR)/rtl.stamp $(SPARE_PATCH))

$(SPARE_RTL_DIR)/rtl/files.f: $(SPARE_RTL_DIR)/rtl.stamp
	@rm -rf $(SPARE_RTL_DIR)/rtl $(SPARE_RTL_DIR)/tb
	@cp -r $(GRADE_RTL_DIR)/rtl $(GRADE_RTL_DIR)/tb $(SPARE_RTL_DIR)/
	@rm -f $(SPARE_RTL_DIR)/rtl/files.f
	$(call run,spare,patch_rtl,patch -d $(SPARE_RTL_DIR) -p1 --no-backup-if-mismatch --fuzz=0 --batch --reject-file=- < $(SPARE_PATCH))
	@sed 's|^$(GRADE_RTL_DIR)/|$(SPARE_RTL_DIR)/|' $(GRADE_RTL_DIR)/rtl/files.f > $@.new
	@mv $@.new $@

$(quadrant_spare_RTL): $(SPARE_RTL_DIR)/rtl/files.f ;

.PHONY: spare-rtl
spare-rtl: $(SPARE_RTL_DIR)/rtl/files.f

$(eval $(call grade_synth_rules,quadrant_spare,quadrant,$(quadrant_spare_RTL),$(quadrant_spare_RTL),$(SPARE_RTL_DIR)))
$(eval $(call grade_synth_rules,lamprey_spare,lamprey,$$$$(cat $(SPARE_RTL_DIR)/rtl/files.f),$(SPARE_RTL_DIR)/rtl.stamp,$(SPARE_RTL_DIR)))
$(eval $(call grade_view_rules,quadrant_spare,quadrant))
$(eval $(call grade_view_rules,lamprey_spare,lamprey))
$(eval $(call equivalence_rules,quadrant_spare))

$(BUILD)/lamprey_spare/bumps_VDD.vsrc: $(BUILD)/lamprey_spare/floorplan.odb scripts/bump_sources.py
	$(KLAYOUT_PYTHON) scripts/bump_sources.py --def $(BUILD)/lamprey_spare/floorplan.def --vsrc $(BUILD)/lamprey_spare/bumps --volts 0.63

.PHONY: spare-partition-placed spare-partition spare-placed spare-layout
spare-partition-placed: $(BUILD)/quadrant_spare/reports/check.txt $(BUILD)/quadrant_spare/reports/floorplan_check.txt

spare-partition: $(BUILD)/quadrant_spare/final.gds $(BUILD)/quadrant_spare/views/quadrant.lef

# the partition is finished first, in a make of its own, and the top synthesized against its final views
spare-placed:
	@$(MAKE) --no-print-directory spare-partition
	@$(MAKE) --no-print-directory $(BUILD)/lamprey_spare/reports/check.txt $(BUILD)/lamprey_spare/reports/floorplan_check.txt

spare-layout:
	@$(MAKE) --no-print-directory spare-partition
	@$(MAKE) --no-print-directory $(BUILD)/lamprey_spare/final.gds $(BUILD)/lamprey_spare/views/lamprey.lef
