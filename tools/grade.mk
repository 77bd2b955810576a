GRADE_PARTITION := quadrant_1100
GRADE_TOP := lamprey_1100
GRADE_RTL_DIR := $(BUILD)/grade
GRADE_PATCH ?= grade/rtl.patch

# the grade's levels keep the module names quadrant and lamprey, so that their views drop in
quadrant_1100_RTL := $(patsubst rtl/%,$(GRADE_RTL_DIR)/rtl/%,$(quadrant_RTL))
quadrant_1100_SDC := constraints/quadrant_1100/flow.sdc
quadrant_1100_MACROS := $(quadrant_MACROS)
quadrant_1100_BLACKBOXES :=
quadrant_1100_VIEWS :=
quadrant_1100_SUPPLY :=
quadrant_1100_GDS = $(CELL_GDS)
quadrant_1100_FLOW := $(wildcard flow/quadrant/*.tcl)

lamprey_1100_SDC := constraints/lamprey_1100/layout.sdc
lamprey_1100_MACROS := $(lamprey_compact_MACROS)
lamprey_1100_BLACKBOXES := quadrant
lamprey_1100_VIEWS := $(BUILD)/quadrant_1100/views/quadrant.lef $(BUILD)/quadrant_1100/views/quadrant_slow.lib
lamprey_1100_SUPPLY := $(BUILD)/lamprey_1100/bumps_VDD.vsrc $(BUILD)/quadrant_1100/reports/final_power.txt
lamprey_1100_GDS = $(BUILD)/quadrant_1100/final.gds $(CELL_GDS)
lamprey_1100_FLOW := $(wildcard flow/lamprey/*.tcl flow/lamprey_compact/*.tcl)

.PRECIOUS: $(GRADE_RTL_DIR)/rtl/files.f $(BUILD)/quadrant_1100/final.gds $(BUILD)/lamprey_1100/final.gds

# release 1.2's rtl and bench, then the grade's own patch, in a copy
grade_apply = patch -d $(GRADE_RTL_DIR) -p1 --no-backup-if-mismatch --fuzz=0 --batch --reject-file=- < $(1)

$(GRADE_RTL_DIR)/rtl.stamp: FORCE
	$(call stamp,$(sort $(shell find rtl tb -type f)) $(ECO_PATCH) $(ECO_TB_PATCH) $(COMPACT_PATCH) $(wildcard $(GRADE_PATCH)),$(ECO_TB_PATCH))

$(GRADE_RTL_DIR)/rtl/files.f: $(GRADE_RTL_DIR)/rtl.stamp
	@rm -rf $(GRADE_RTL_DIR)/rtl $(GRADE_RTL_DIR)/tb
	@cp -r rtl tb $(GRADE_RTL_DIR)/
	$(call run,grade,patch_rtl,$(call grade_apply,$(ECO_PATCH)) $(if $(ECO_TB_PATCH),&& $(call grade_apply,$(ECO_TB_PATCH))) \
	  && $(call grade_apply,$(COMPACT_PATCH)) $(if $(wildcard $(GRADE_PATCH)),&& $(call grade_apply,$(GRADE_PATCH))))
	@ls $(GRADE_RTL_DIR)/rtl/common/*.sv $(GRADE_RTL_DIR)/rtl/top/*.sv | grep '_pkg\.sv$$' > $@.new || true
	@ls $(GRADE_RTL_DIR)/rtl/common/*.sv $(GRADE_RTL_DIR)/rtl/top/*.sv | grep -v '_pkg\.sv$$' >> $@.new
	@echo $(GRADE_RTL_DIR)/rtl/quadrant/quadrant.sv >> $@.new
	@mv $@.new $@

$(quadrant_1100_RTL): $(GRADE_RTL_DIR)/rtl/files.f ;

# synthesis of each level from the copy, under its module's name, again only when its own files change
define grade_synth_rules
$(BUILD)/$(1)/synth.stamp: $(if $(5),$(5),$(GRADE_RTL_DIR))/rtl/files.f $$($(1)_VIEWS) FORCE
	$$(call stamp,$(4) tools/synth.tcl $$($(1)_SDC) $$($(1)_FLOW) $(CELL_LIBS) $$(call synth_libs,$(1)), \
	  $(SYNTH) $$($(1)_BLACKBOXES) $(DONT_USE) $(THREADS))

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth.stamp
	@rm -rf $(BUILD)/$(1)/synth
	$$(call run,$(1),synth,$(SYNTH) tools/synth.tcl top $(2) out $(BUILD)/$(1)/synth threads $(THREADS) \
	  rtl "$(3)" sdc $$($(1)_SDC) sdc_dir $(SDC_DIR) blackboxes '$$($(1)_BLACKBOXES)' \
	  dont_use '$(DONT_USE)' cell_libs '$(CELL_LIBS)' macro_libs '$$(call synth_libs,$(1))')
endef
$(eval $(call grade_synth_rules,quadrant_1100,quadrant,$(quadrant_1100_RTL),$(quadrant_1100_RTL)))
$(eval $(call grade_synth_rules,lamprey_1100,lamprey,$$$$(cat $(GRADE_RTL_DIR)/rtl/files.f),$(GRADE_RTL_DIR)/rtl.stamp))

# gds and views of each level under its module's name, the views one session a corner; a partition's
# come from its placed database until the final one exists, which is what ci has
grade_view_source = $(if $(filter quadrant,$(2)),$(if $(wildcard $(BUILD)/$(1)/final.odb),final,placed),final)

define grade_view_rules
$(BUILD)/$(1)/gds.stamp: $(BUILD)/$(1)/final.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/final.def scripts/write_gds.py $$(call macro_lefs,$(1)) $$($(1)_GDS),$$(EMPTY_LAYOUTS))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.stamp $$($(1)_GDS)
	$$(call run,$(1),gds,$$(KLAYOUT_PYTHON) scripts/write_gds.py --def $(BUILD)/$(1)/final.def --top $(2) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $$(call macro_lefs,$(1)),--lef $$(lef)) \
	  $$(foreach gds,$$($(1)_GDS),--gds $$(gds)) $$(foreach name,$$(EMPTY_LAYOUTS),--allow-empty '$$(name)') --output $$@)

$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/$$(call grade_view_source,$(1),$(2)).odb FORCE
	$$(call stamp,$(BUILD)/$(1)/$$(call grade_view_source,$(1),$(2)).def $$(call flow_scripts,$(1),views) $$($(1)_SDC),$$(call pnr_env,$(1)) $$(filter placed,$$(call grade_view_source,$(1),$(2))))

$(BUILD)/$(1)/views/$(2).lef $(BUILD)/$(1)/views/$(2)_slow.lib &: $(BUILD)/$(1)/views.stamp
	$$(call run,$(1),views_slow,VIEW_SOURCE=$$(call grade_view_source,$(1),$(2)) CORNER=SS $$(call pnr,$(1),views))
	$$(call run,$(1),views_typical,VIEW_SOURCE=$$(call grade_view_source,$(1),$(2)) CORNER=TT $$(call pnr,$(1),views))
	$$(call run,$(1),views_fast,VIEW_SOURCE=$$(call grade_view_source,$(1),$(2)) CORNER=FF $$(call pnr,$(1),views))
endef
$(eval $(call grade_view_rules,quadrant_1100,quadrant))
$(eval $(call grade_view_rules,lamprey_1100,lamprey))
$(eval $(call equivalence_rules,quadrant_1100))

$(BUILD)/lamprey_1100/bumps_VDD.vsrc: $(BUILD)/lamprey_1100/floorplan.odb scripts/bump_sources.py
	$(KLAYOUT_PYTHON) scripts/bump_sources.py --def $(BUILD)/lamprey_1100/floorplan.def --vsrc $(BUILD)/lamprey_1100/bumps --volts 0.63

.PHONY: grade-rtl grade-partition-placed grade-partition grade-placed grade-layout
grade-rtl: $(GRADE_RTL_DIR)/rtl/files.f

grade-partition-placed: $(BUILD)/quadrant_1100/reports/check.txt $(BUILD)/quadrant_1100/reports/floorplan_check.txt

grade-partition: $(BUILD)/quadrant_1100/final.gds $(BUILD)/quadrant_1100/views/quadrant.lef

# the grade's partition is finished first, in a make of its own, and the top synthesized against its final views
grade-placed:
	@$(MAKE) --no-print-directory grade-partition
	@$(MAKE) --no-print-directory $(BUILD)/lamprey_1100/reports/check.txt $(BUILD)/lamprey_1100/reports/floorplan_check.txt

grade-layout:
	@$(MAKE) --no-print-directory grade-partition
	@$(MAKE) --no-print-directory $(BUILD)/lamprey_1100/final.gds $(BUILD)/lamprey_1100/views/lamprey.lef

# release 1.2's top against release 1.1's, cell by cell and module by module, at nine seeds of synthesis
.PHONY: cell-count
cell-count:
	@$(MAKE) --no-print-directory eco-rtl compact-rtl views-quadrant
	PLATFORM_DIR=$(PLATFORM_DIR) tools/cell_count/run.sh $(BUILD) 4
