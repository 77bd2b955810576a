COMPACT := lamprey_compact
COMPACT_BUILD := $(BUILD)/$(COMPACT)
COMPACT_PATCH ?= derivative/rtl.patch

# the derivative is a level of its own whose top module is still lamprey
lamprey_compact_SDC := $(lamprey_SDC)
# The shared constraints derate both SRAM models by name, so the 256x128 views are read as well, though
# no instance of the top uses them.
lamprey_compact_MACROS := fakeram_256x64 fakeram_256x128
lamprey_compact_BLACKBOXES := quadrant
lamprey_compact_VIEWS := $(lamprey_VIEWS)
lamprey_compact_SUPPLY := $(COMPACT_BUILD)/bumps_VDD.vsrc $(BUILD)/quadrant/reports/final_power.txt
lamprey_compact_GDS := $(lamprey_GDS)
lamprey_compact_FLOW := $(wildcard flow/lamprey/*.tcl)

.PRECIOUS: $(COMPACT_BUILD)/rtl/files.f $(COMPACT_BUILD)/final.gds

# release 1.1's rtl and bench, then the window buffer's halves, in a copy
compact_apply = patch -d $(COMPACT_BUILD) -p1 --no-backup-if-mismatch --fuzz=0 --batch --reject-file=- < $(1)

$(COMPACT_BUILD)/rtl.stamp: FORCE
	$(call stamp,$(sort $(shell find rtl tb -type f)) $(ECO_PATCH) $(ECO_TB_PATCH) $(COMPACT_PATCH),$(ECO_TB_PATCH))

$(COMPACT_BUILD)/rtl/files.f: $(COMPACT_BUILD)/rtl.stamp
	@rm -rf $(COMPACT_BUILD)/rtl $(COMPACT_BUILD)/tb
	@cp -r rtl tb $(COMPACT_BUILD)/
	$(call run,$(COMPACT),patch_rtl,$(call compact_apply,$(ECO_PATCH)) \
	  $(if $(ECO_TB_PATCH),&& $(call compact_apply,$(ECO_TB_PATCH))) && $(call compact_apply,$(COMPACT_PATCH)))
	@ls $(COMPACT_BUILD)/rtl/common/*.sv $(COMPACT_BUILD)/rtl/top/*.sv | grep '_pkg\.sv$$' > $@.new || true
	@ls $(COMPACT_BUILD)/rtl/common/*.sv $(COMPACT_BUILD)/rtl/top/*.sv | grep -v '_pkg\.sv$$' >> $@.new
	@echo $(COMPACT_BUILD)/rtl/quadrant/quadrant.sv >> $@.new
	@mv $@.new $@

# synthesis of the top module from the copy; the stages from the floorplan on are the flow's own
$(COMPACT_BUILD)/synth.stamp: $(COMPACT_BUILD)/rtl/files.f FORCE
	$(call stamp,$(COMPACT_BUILD)/rtl.stamp tools/synth.tcl $(lamprey_SDC) $(CELL_LIBS) $(call synth_libs,$(COMPACT)), \
	  $(SYNTH) $(lamprey_BLACKBOXES) $(DONT_USE) $(THREADS))

$(COMPACT_BUILD)/synth/netlist.v: $(COMPACT_BUILD)/synth.stamp
	@rm -rf $(COMPACT_BUILD)/synth
	$(call run,$(COMPACT),synth,$(SYNTH) tools/synth.tcl top lamprey out $(COMPACT_BUILD)/synth threads $(THREADS) \
	  rtl "$$(cat $(COMPACT_BUILD)/rtl/files.f)" sdc $(lamprey_SDC) sdc_dir $(SDC_DIR) blackboxes '$(lamprey_BLACKBOXES)' \
	  dont_use '$(DONT_USE)' cell_libs '$(CELL_LIBS)' macro_libs '$(call synth_libs,$(COMPACT))')

$(COMPACT_BUILD)/bumps_VDD.vsrc: $(COMPACT_BUILD)/floorplan.odb scripts/bump_sources.py
	$(KLAYOUT_PYTHON) scripts/bump_sources.py --def $(COMPACT_BUILD)/floorplan.def --vsrc $(COMPACT_BUILD)/bumps --volts 0.63

# gds with the partition's inside, and the views under the top module's name, one session a corner
$(COMPACT_BUILD)/gds.stamp: $(COMPACT_BUILD)/final.odb FORCE
	$(call stamp,$(COMPACT_BUILD)/final.def scripts/write_gds.py $(call macro_lefs,$(COMPACT)) $(lamprey_GDS),$(EMPTY_LAYOUTS))

$(COMPACT_BUILD)/final.gds: $(COMPACT_BUILD)/gds.stamp $(lamprey_GDS)
	$(call run,$(COMPACT),gds,$(KLAYOUT_PYTHON) scripts/write_gds.py --def $(COMPACT_BUILD)/final.def --top lamprey \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(COMPACT)),--lef $(lef)) \
	  $(foreach gds,$(lamprey_GDS),--gds $(gds)) $(foreach name,$(EMPTY_LAYOUTS),--allow-empty '$(name)') --output $@)

$(COMPACT_BUILD)/views.stamp: $(COMPACT_BUILD)/final.odb FORCE
	$(call stamp,$(COMPACT_BUILD)/final.def $(call flow_scripts,$(COMPACT),views) $(lamprey_SDC),$(call pnr_env,$(COMPACT)))

$(COMPACT_BUILD)/views/lamprey.lef $(COMPACT_BUILD)/views/lamprey_slow.lib &: $(COMPACT_BUILD)/views.stamp
	$(call run,$(COMPACT),views_slow,VIEW_SOURCE=final CORNER=SS $(call pnr,$(COMPACT),views))
	$(call run,$(COMPACT),views_typical,VIEW_SOURCE=final CORNER=TT $(call pnr,$(COMPACT),views))
	$(call run,$(COMPACT),views_fast,VIEW_SOURCE=final CORNER=FF $(call pnr,$(COMPACT),views))

.PHONY: compact-rtl compact-synth compact-placed compact-layout
compact-rtl: $(COMPACT_BUILD)/rtl/files.f
compact-synth: $(COMPACT_BUILD)/synth/netlist.v

# the released partition is finished first, in makes of its own, as for release 1.0's top
compact-placed:
	@$(MAKE) --no-print-directory gds-quadrant
	@$(MAKE) --no-print-directory views-quadrant
	@$(MAKE) --no-print-directory $(COMPACT_BUILD)/reports/check.txt $(COMPACT_BUILD)/reports/floorplan_check.txt

compact-layout:
	@$(MAKE) --no-print-directory gds-quadrant
	@$(MAKE) --no-print-directory views-quadrant
	@$(MAKE) --no-print-directory $(COMPACT_BUILD)/final.gds $(COMPACT_BUILD)/views/lamprey.lef
