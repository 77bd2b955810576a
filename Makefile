PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build

# cells and macros
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
# DFFHQx4 has no scan twin, and the platform bars the other patterns
DONT_USE := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

rtl_files = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))

# run-time copies of macro views
# The regfile's M4 obstruction stops 0.1 um inside its pin edge, and the router ran wire ends into that
# gap, against the supply bars there. The copy blocks M4 over the whole macro, as the other SRAM views do.
MACRO_LEF_fakeregfile_128x64 := $(BUILD)/macros/fakeregfile_128x64.lef

# partition
quadrant_RTL ?= $(call rtl_files,$(wildcard rtl/common/*.sv rtl/quadrant/*.sv))
quadrant_SDC ?= constraints/quadrant/flow.sdc
quadrant_MACROS := fakeram_256x128 fakeregfile_128x64
quadrant_BLACKBOXES :=
quadrant_VIEWS :=

# top, with the partition as a black box timed by its views
lamprey_RTL ?= $(call rtl_files,$(wildcard rtl/common/*.sv rtl/top/*.sv)) rtl/quadrant/quadrant.sv
lamprey_SDC ?= constraints/lamprey/layout.sdc
lamprey_MACROS := fakeram_256x64 fakeram_256x128
lamprey_BLACKBOXES := quadrant
lamprey_VIEWS := $(BUILD)/quadrant/views/quadrant.lef $(BUILD)/quadrant/views/quadrant_slow.lib
# the flow's own drop estimate feeds the top at its bumps and draws the partition's reported power
lamprey_SUPPLY := $(BUILD)/lamprey/bumps_VDD.vsrc $(BUILD)/quadrant/reports/final_power.txt

include tools/flow.mk
include tools/eco.mk
include tools/compact.mk
include tools/grade.mk
include tools/spare.mk
include tools/metal_eco.mk
include tools/reopen.mk
include mk/ci.mk
include tools/sim.mk

.PHONY: synth-quadrant floorplan-quadrant place-quadrant views-quadrant quadrant-placed
.PHONY: check-flow-quadrant check-floorplan-quadrant check-quadrant equivalence-quadrant ci-flow
.PHONY: synth-lamprey floorplan-lamprey place-lamprey check-lamprey lamprey-placed
.PHONY: cts-quadrant route-quadrant eco-quadrant final-quadrant gds-quadrant
.PHONY: cts-lamprey route-lamprey eco-lamprey final-lamprey gds-lamprey views-lamprey
.PHONY: handoff pictures signoff-layout power-sources power-sources-compact
.PHONY: eco-rtl eco-synth eco-layout

synth-quadrant: $(BUILD)/quadrant/synth/netlist.v
floorplan-quadrant: $(BUILD)/quadrant/floorplan.odb
place-quadrant: $(BUILD)/quadrant/placed.odb
views-quadrant: $(BUILD)/quadrant/views/quadrant.lef
check-flow-quadrant: $(BUILD)/quadrant/reports/check.txt
check-floorplan-quadrant: $(BUILD)/quadrant/reports/floorplan_check.txt
check-quadrant: check-flow-quadrant check-floorplan-quadrant
quadrant-placed: check-quadrant views-quadrant
equivalence-quadrant: $(EQ)/pass.txt
ci-flow: check-quadrant
cts-quadrant: $(BUILD)/quadrant/cts.odb
route-quadrant: $(BUILD)/quadrant/routed.odb
eco-quadrant: $(BUILD)/quadrant/eco.odb
final-quadrant: $(BUILD)/quadrant/final.odb
gds-quadrant: $(BUILD)/quadrant/final.gds

# the top is synthesized against the partition's views once they exist, so
# its layout targets build the views in a make of their own first
synth-lamprey: $(BUILD)/lamprey/synth/netlist.v
floorplan-lamprey place-lamprey check-lamprey lamprey-placed:
	@$(MAKE) --no-print-directory views-quadrant
	@$(MAKE) --no-print-directory $(lamprey_$@)

lamprey_floorplan-lamprey := $(BUILD)/lamprey/floorplan.odb
lamprey_place-lamprey := $(BUILD)/lamprey/placed.odb
lamprey_check-lamprey := $(BUILD)/lamprey/reports/check.txt $(BUILD)/lamprey/reports/floorplan_check.txt
lamprey_lamprey-placed := $(lamprey_check-lamprey)

# from the clock tree on, the top is built against the routed partition's views, so the
# partition is finished first and the top synthesized again against its final views
cts-lamprey route-lamprey eco-lamprey final-lamprey gds-lamprey views-lamprey:
	@$(MAKE) --no-print-directory gds-quadrant
	@$(MAKE) --no-print-directory views-quadrant
	@$(MAKE) --no-print-directory $(lamprey_$@)

lamprey_cts-lamprey := $(BUILD)/lamprey/cts.odb
lamprey_route-lamprey := $(BUILD)/lamprey/routed.odb
lamprey_eco-lamprey := $(BUILD)/lamprey/eco.odb
lamprey_final-lamprey := $(BUILD)/lamprey/final.odb
lamprey_gds-lamprey := $(BUILD)/lamprey/final.gds
lamprey_views-lamprey := $(BUILD)/lamprey/views/lamprey.lef

signoff-layout:
	@$(MAKE) --no-print-directory gds-lamprey views-lamprey

# gds of a level: its routed def with the cells' own layouts, the partition's inside the top
KLAYOUT_PYTHON ?= python3
EMPTY_LAYOUTS := fakeram_.* fakeregfile_.*
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
quadrant_GDS := $(CELL_GDS)
lamprey_GDS := $(BUILD)/quadrant/final.gds $(CELL_GDS)

$(BUILD)/%/gds.stamp: $(BUILD)/%/final.odb FORCE
	$(call stamp,$(BUILD)/$*/final.def scripts/write_gds.py $(call macro_lefs,$*) $($*_GDS),$(EMPTY_LAYOUTS))

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp $$($$*_GDS)
	$(call run,$*,gds,$(KLAYOUT_PYTHON) scripts/write_gds.py --def $(BUILD)/$*/final.def --top $* \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$*),--lef $(lef)) \
	  $(foreach gds,$($*_GDS),--gds $(gds)) $(foreach name,$(EMPTY_LAYOUTS),--allow-empty '$(name)') --output $@)

# the bumps' feed points: in the top's sign-off configuration from its routed grid, and for the
# flow's own estimate from its floorplan, at the slow corner's supply
power-sources: $(BUILD)/lamprey/final.odb scripts/bump_sources.py
	$(KLAYOUT_PYTHON) scripts/bump_sources.py --def $(BUILD)/lamprey/final.def --config signoff/lamprey_bumps.toml

power-sources-compact: $(BUILD)/lamprey_compact/final.odb scripts/bump_sources.py
	$(KLAYOUT_PYTHON) scripts/bump_sources.py --def $(BUILD)/lamprey_compact/final.def --config signoff/lamprey_compact_bumps.toml

$(BUILD)/lamprey/bumps_VDD.vsrc: $(BUILD)/lamprey/floorplan.odb scripts/bump_sources.py
	$(KLAYOUT_PYTHON) scripts/bump_sources.py --def $(BUILD)/lamprey/floorplan.def --vsrc $(BUILD)/lamprey/bumps --volts 0.63

# hand-off views of both levels: gds, abstract, timing views, netlist, parasitics and the mode constraints
HANDOFF := $(BUILD)/handoff
CORNERS := slow typical fast
MODES := func bist capture shift
handoff_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(mode).sdc)

handoff:
	@$(MAKE) --no-print-directory signoff-layout
	@$(MAKE) --no-print-directory $(foreach level,quadrant lamprey,$(call handoff_files,$(level)))
	@echo "handoff: $(HANDOFF)/quadrant $(HANDOFF)/lamprey"

$(HANDOFF)/%.gds: $$(BUILD)/$$(notdir $$*)/final.gds
	@mkdir -p $(dir $@) && cp $< $@
$(HANDOFF)/%.lef: $$(BUILD)/$$(notdir $$*)/views/$$(notdir $$*).lef
	@mkdir -p $(dir $@) && cp $< $@
$(HANDOFF)/%.v: $$(BUILD)/$$(notdir $$*)/final.v
	@mkdir -p $(dir $@) && cp $< $@
$(HANDOFF)/%.lib: $$(BUILD)/$$(firstword $$(subst /, ,$$*))/views/$$(notdir $$*).lib
	@mkdir -p $(dir $@) && cp $< $@
$(HANDOFF)/%.spef: $$(BUILD)/$$(firstword $$(subst /, ,$$*))/final_$$(lastword $$(subst _, ,$$*)).spef
	@mkdir -p $(dir $@) && cp $< $@

# mode constraints
# Integration lacks the sign-off command's helper that the constraints source, so each mode is read on
# the routed level at the slow corner and written out again, with the port budgets' reference registers
# named. A written file is kept only when, read alone in a session of its own, it gives the worst slacks
# that the mode's own constraints give in another.
HANDOFF_CHECKS = $(CHECKS)/handoff_sdc
handoff_level = $(firstword $(subst /, ,$(1)))
handoff_views = $(filter %.lib,$($(call handoff_level,$(1))_VIEWS))
handoff_check = $(HANDOFF_CHECKS)/$(subst /,_,$(1))
handoff_env = $(if $(filter $(ECO_NAME),$(call handoff_level,$(1))),$(eco_env),$(if $(filter $(REOPEN_TOP),\
  $(call handoff_level,$(1))),$(reopen_env),$(call pnr_env,$(call handoff_level,$(1)))))
handoff_run = $(call handoff_env,$(1)) MODE=$(notdir $(1)) CHECK_ROLE=$(3) \
  HANDOFF_SDC=$(HANDOFF)/$(1).sdc.new HANDOFF_SLACK=$(call handoff_check,$(1)).slack \
  HANDOFF_REPORT=$(call handoff_check,$(1)).txt $(PNR) -exit $(2) > $(call handoff_check,$(1))_$(3).log 2>&1 \
  || { tail -25 $(call handoff_check,$(1))_$(3).log; exit 1; }

$(HANDOFF)/%.sdc: $$(BUILD)/$$(call handoff_level,$$*)/final.odb $$(call handoff_views,$$*) \
  constraints/%.sdc $$(wildcard constraints/$$(call handoff_level,$$*)/*.sdc) flow/lib.tcl \
  flow/$$(call handoff_level,$$*)/setup.tcl flow/stages/handoff_sdc.tcl scripts/check_handoff_sdc.tcl
	@mkdir -p $(dir $@) $(HANDOFF_CHECKS)
	@rm -f $(call handoff_check,$*).slack $(call handoff_check,$*).txt
	@echo "$(call handoff_level,$*): handoff $(notdir $*).sdc"
	@$(call handoff_run,$*,flow/stages/handoff_sdc.tcl,write)
	@$(call handoff_run,$*,scripts/check_handoff_sdc.tcl,own)
	@$(call handoff_run,$*,scripts/check_handoff_sdc.tcl,written)
	@cat $(call handoff_check,$*).txt
	@mv $@.new $@

# release 1.1's top from the ECO layout and release 1.2's from the derivative's, each with the same files as
# release 1.0's top under handoff/NAME; the partition's are release 1.0's
ECO_HANDOFF = $(HANDOFF)/$(ECO_NAME)
COMPACT_HANDOFF = $(HANDOFF)/$(COMPACT)
top_handoff_files = $(HANDOFF)/$(1)/lamprey.gds $(HANDOFF)/$(1)/lamprey.lef $(HANDOFF)/$(1)/lamprey.v \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/lamprey_$(corner).lib $(HANDOFF)/$(1)/lamprey_$(corner).spef) \
  $(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(mode).sdc)
eco_handoff_files = $(call top_handoff_files,$(ECO_NAME))

.PHONY: handoff-eco handoff-compact
handoff-eco:
	@$(MAKE) --no-print-directory eco-layout
	@$(MAKE) --no-print-directory $(call handoff_files,quadrant) $(eco_handoff_files)
	@echo "handoff: $(HANDOFF)/quadrant $(ECO_HANDOFF)"

# the derivative's mode constraints are written and checked on its own database by the rule of both levels
handoff-compact:
	@$(MAKE) --no-print-directory compact-layout
	@$(MAKE) --no-print-directory $(call handoff_files,quadrant) $(call top_handoff_files,$(COMPACT))
	@echo "handoff: $(HANDOFF)/quadrant $(COMPACT_HANDOFF)"

define top_handoff_rules
$(HANDOFF)/$(1)/$(2).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(dir $$@) && cp $$< $$@
$(HANDOFF)/$(1)/$(2).lef: $(BUILD)/$(1)/views/$(2).lef
	@mkdir -p $$(dir $$@) && cp $$< $$@
$(HANDOFF)/$(1)/$(2).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(dir $$@) && cp $$< $$@
$(HANDOFF)/$(1)/$(2)_%.lib: $(BUILD)/$(1)/views/$(2)_%.lib
	@mkdir -p $$(dir $$@) && cp $$< $$@
$(HANDOFF)/$(1)/$(2)_%.spef: $(BUILD)/$(1)/final_%.spef
	@mkdir -p $$(dir $$@) && cp $$< $$@
endef
$(foreach top,$(ECO_NAME) $(COMPACT) $(GRADE_TOP) $(SPARE_TOP),$(eval $(call top_handoff_rules,$(top),lamprey)))
$(foreach partition,$(GRADE_PARTITION) $(SPARE_PARTITION),$(eval $(call top_handoff_rules,$(partition),quadrant)))

# release 1.3's grade, both levels under their module names; its mode constraints are written and checked on
# each level's own database by the rule of release 1.0's levels
level_handoff_files = $(HANDOFF)/$(1)/$(2).gds $(HANDOFF)/$(1)/$(2).lef $(HANDOFF)/$(1)/$(2).v \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).lib $(HANDOFF)/$(1)/$(2)_$(corner).spef) \
  $(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(mode).sdc)
grade_handoff_files = $(call level_handoff_files,$(GRADE_PARTITION),quadrant) $(call level_handoff_files,$(GRADE_TOP),lamprey)

.PHONY: handoff-grade handoff-corners-grade
handoff-grade:
	@$(MAKE) --no-print-directory grade-layout
	@$(MAKE) --no-print-directory $(grade_handoff_files)
	@echo "handoff: $(HANDOFF)/$(GRADE_PARTITION) $(HANDOFF)/$(GRADE_TOP)"

# release 1.4's spare levels as the grade's, with each level's list of spare cells from the spare check
spare_handoff_files = $(call level_handoff_files,$(SPARE_PARTITION),quadrant) $(call level_handoff_files,$(SPARE_TOP),lamprey) \
  $(HANDOFF)/$(SPARE_PARTITION)/spares.txt $(HANDOFF)/$(SPARE_TOP)/spares.txt

$(HANDOFF)/%/spares.txt: $(BUILD)/%/final.odb scripts/spare_check.py
	@mkdir -p $(dir $@)
	python3 -B scripts/spare_check.py $(BUILD)/$* $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	  $(if $(wildcard $(BUILD)/$*/reports/metal_eco.txt),--used $(BUILD)/$*/reports/metal_eco.txt) --list $@

.PHONY: handoff-spare
handoff-spare:
	@$(MAKE) --no-print-directory spare-layout
	@$(MAKE) --no-print-directory $(spare_handoff_files)
	@echo "handoff: $(HANDOFF)/$(SPARE_PARTITION) $(HANDOFF)/$(SPARE_TOP)"

# release 1.5's top as the spare top, with its mode constraints written and checked on its own database by the
# spare top's settings, and the list of the spare cells that its change left free
$(HANDOFF)/$(REOPEN_TOP)/%.sdc: $(REOPEN_BUILD)/final.odb $(lamprey_spare_VIEWS) constraints/$(SPARE_TOP)/%.sdc \
  $(wildcard constraints/$(SPARE_TOP)/*.sdc) flow/lib.tcl flow/$(SPARE_TOP)/setup.tcl flow/stages/handoff_sdc.tcl \
  scripts/check_handoff_sdc.tcl
	@mkdir -p $(dir $@) $(HANDOFF_CHECKS)
	@rm -f $(call handoff_check,$(REOPEN_TOP)/$*).slack $(call handoff_check,$(REOPEN_TOP)/$*).txt
	@echo "$(REOPEN_TOP): handoff $*.sdc"
	@$(call handoff_run,$(REOPEN_TOP)/$*,flow/stages/handoff_sdc.tcl,write)
	@$(call handoff_run,$(REOPEN_TOP)/$*,scripts/check_handoff_sdc.tcl,own)
	@$(call handoff_run,$(REOPEN_TOP)/$*,scripts/check_handoff_sdc.tcl,written)
	@cat $(call handoff_check,$(REOPEN_TOP)/$*).txt
	@mv $@.new $@

$(eval $(call top_handoff_rules,$(REOPEN_TOP),lamprey))

reopen_handoff_files = $(call level_handoff_files,$(REOPEN_TOP),lamprey) $(HANDOFF)/$(REOPEN_TOP)/spares.txt

.PHONY: handoff-reopen
handoff-reopen:
	@$(MAKE) --no-print-directory reopen-layout
	@$(MAKE) --no-print-directory $(reopen_handoff_files)
	@echo "handoff: $(HANDOFF)/$(REOPEN_TOP)"

$(ECO_HANDOFF)/%.sdc: $(ECO_BUILD)/final.odb $(call handoff_views,lamprey/func) constraints/lamprey/%.sdc \
  $(wildcard constraints/lamprey/*.sdc) flow/lib.tcl flow/lamprey/setup.tcl flow/stages/handoff_sdc.tcl \
  scripts/check_handoff_sdc.tcl
	@mkdir -p $(dir $@) $(HANDOFF_CHECKS)
	@rm -f $(call handoff_check,$(ECO_NAME)/$*).slack $(call handoff_check,$(ECO_NAME)/$*).txt
	@echo "$(ECO_NAME): handoff $*.sdc"
	@$(call handoff_run,$(ECO_NAME)/$*,flow/stages/handoff_sdc.tcl,write)
	@$(call handoff_run,$(ECO_NAME)/$*,scripts/check_handoff_sdc.tcl,own)
	@$(call handoff_run,$(ECO_NAME)/$*,scripts/check_handoff_sdc.tcl,written)
	@cat $(call handoff_check,$(ECO_NAME)/$*).txt
	@mv $@.new $@

# The written constraints keep the slow corner's reference registers. This measurement reads them at the
# typical and fast corners beside each mode's own constraints read there, and lists every slack that differs
# by more than 1 ps. It fails only when a reading does not run or writes no report.
HANDOFF_CORNERS := TT FF
CORNERS_SUMMARY = $(HANDOFF_CHECKS)/corners/summary
handoff_corner = $(HANDOFF_CHECKS)/corners/$(1)_$(2)_$(3)
handoff_corner_run = $(call handoff_env,$(1)) MODE=$(2) CHECK_CORNER=$(3) CHECK_ROLE=$(4) \
  HANDOFF_SDC=$(HANDOFF)/$(1)/$(2).sdc HANDOFF_SLACK=$(call handoff_corner,$(1),$(2),$(3)).slack \
  HANDOFF_REPORT=$(call handoff_corner,$(1),$(2),$(3)).txt $(PNR) -exit scripts/check_handoff_sdc.tcl \
  > $(call handoff_corner,$(1),$(2),$(3))_$(4).log 2>&1
define handoff_corner_recipe
	@rm -f $(call handoff_corner,$(1),$(2),$(3)).slack $(call handoff_corner,$(1),$(2),$(3)).txt
	@$(call handoff_corner_run,$(1),$(2),$(3),own) || { tail -25 $(call handoff_corner,$(1),$(2),$(3))_own.log; exit 1; }
	@$(call handoff_corner_run,$(1),$(2),$(3),written) || test -s $(call handoff_corner,$(1),$(2),$(3)).txt \
	  || { tail -25 $(call handoff_corner,$(1),$(2),$(3))_written.log; exit 1; }
	@cat $(call handoff_corner,$(1),$(2),$(3)).txt | tee -a $(CORNERS_SUMMARY)

endef

.PHONY: handoff-corners
handoff-corners: $(foreach level,quadrant lamprey,$(call handoff_files,$(level)))
	@mkdir -p $(HANDOFF_CHECKS)/corners && rm -f $(CORNERS_SUMMARY)
	$(foreach level,quadrant lamprey,$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_recipe,$(level),$(mode),$(corner)))))

# the same reading of release 1.2's top, with its summary beside release 1.0's
.PHONY: handoff-corners-compact
handoff-corners-compact: CORNERS_SUMMARY = $(HANDOFF_CHECKS)/corners/summary_compact
handoff-corners-compact: $(call top_handoff_files,$(COMPACT))
	@mkdir -p $(HANDOFF_CHECKS)/corners && rm -f $(CORNERS_SUMMARY)
	$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_recipe,$(COMPACT),$(mode),$(corner))))

# and of both levels of the grade
handoff-corners-grade: CORNERS_SUMMARY = $(HANDOFF_CHECKS)/corners/summary_grade
handoff-corners-grade: $(grade_handoff_files)
	@mkdir -p $(HANDOFF_CHECKS)/corners && rm -f $(CORNERS_SUMMARY)
	$(foreach level,$(GRADE_PARTITION) $(GRADE_TOP),$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_recipe,$(level),$(mode),$(corner)))))

.PHONY: handoff-corners-spare
handoff-corners-spare: CORNERS_SUMMARY = $(HANDOFF_CHECKS)/corners/summary_spare
handoff-corners-spare: $(spare_handoff_files)
	@mkdir -p $(HANDOFF_CHECKS)/corners && rm -f $(CORNERS_SUMMARY)
	$(foreach level,$(SPARE_PARTITION) $(SPARE_TOP),$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_recipe,$(level),$(mode),$(corner)))))

.PHONY: handoff-corners-reopen
handoff-corners-reopen: CORNERS_SUMMARY = $(HANDOFF_CHECKS)/corners/summary_reopen
handoff-corners-reopen: $(reopen_handoff_files)
	@mkdir -p $(HANDOFF_CHECKS)/corners && rm -f $(CORNERS_SUMMARY)
	$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_recipe,$(REOPEN_TOP),$(mode),$(corner))))

# pictures of the routed levels for the documents; the layout tool draws none, so OpenROAD does
OPENROAD ?= openroad
FIGURES := doc/figures

pictures:
	@$(MAKE) --no-print-directory signoff-layout
	@$(MAKE) --no-print-directory eco-layout
	@$(MAKE) --no-print-directory compact-layout
	@$(MAKE) --no-print-directory grade-layout
	@$(MAKE) --no-print-directory spare-layout
	@$(MAKE) --no-print-directory reopen-layout
	@$(MAKE) --no-print-directory $(FIGURES)/quadrant.png $(FIGURES)/lamprey.png $(FIGURES)/$(ECO_NAME).png \
	  $(FIGURES)/$(COMPACT).png $(FIGURES)/$(GRADE_TOP).png $(FIGURES)/$(SPARE_TOP).png \
	  $(FIGURES)/$(SPARE_PARTITION)_spares.png $(FIGURES)/$(SPARE_TOP)_spares.png \
	  $(FIGURES)/$(REOPEN_TOP).png $(FIGURES)/$(REOPEN_TOP)_change.png

# the ECO's cells over release 1.0's top: added cells red, the places of removed cells blue, from the DEFs
$(FIGURES)/$(ECO_NAME).png: $(ECO_BUILD)/final.odb $(ECO_START)/final.odb scripts/eco_picture.py
	@mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --start $(ECO_START)/final.def --eco $(ECO_BUILD)/final.def \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,lamprey),--lef $(lef)) --width 800 --output $@

# the spares that release 1.5's change uses, in red over the cells of its top
$(FIGURES)/$(REOPEN_TOP)_change.png: $(REOPEN_BUILD)/final.odb scripts/eco_picture.py
	@mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --eco $(REOPEN_BUILD)/final.def \
	  --mark "($$(sed -n 's/^spares used: //p' $(REOPEN_BUILD)/reports/metal_eco.txt | sed 's/, /|/g'))" \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(SPARE_TOP)),--lef $(lef)) --width 800 --output $@

# the spare groups in red over the cells of a level
$(FIGURES)/%_spares.png: $(BUILD)/%/final.odb scripts/eco_picture.py
	@mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --mark 'spare_.*' --eco $(BUILD)/$*/final.def \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$*),--lef $(lef)) --width 800 --output $@

$(FIGURES)/%.png: $(BUILD)/%/final.odb scripts/layout_picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$*)' \
	  PICTURE_DEF=$(BUILD)/$*/final.def PICTURE_WIDTH=800 PICTURE_PNG=$@ \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 || { tail -5 $(BUILD)/$*/logs/picture.log; exit 1; }

# regfile view with its M4 obstruction over the whole macro
$(BUILD)/macros/fakeregfile_128x64.lef: $(LEF_DIR)/fakeregfile_128x64.lef
	@mkdir -p $(dir $@)
	sed 's/^\( *\)RECT 0.1 0 8.260 33.600 ;/\1RECT 0 0 8.360 33.600 ;/' $< > $@.new
	@! grep -q 'RECT 0.1 0 8.260 33.600' $@.new
	@mv $@.new $@

# own checks of the routed levels. The folders, level names and core period are set on the command line only
# (TOP_DIR=...), so that a variable of that name in the environment cannot point the checks at another layout.
# A level name picks the constraints and macro views that go with its folder.
CHECKS ?= $(BUILD)/checks
TOP_DIR = $(BUILD)/lamprey
PARTITION_DIR = $(BUILD)/quadrant
TOP_LEVEL = lamprey
PARTITION_LEVEL = quadrant
CORE_PERIOD_NS = 1.0
CHECK_JOBS := 4
OWN_CHECKS := scan-shift-sim bist-netlist-sim flat-timing level-figures rate-check
SRAM_LIBS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(LIB_DIR)/$(macro).lib)

.PHONY: own-checks $(OWN_CHECKS)

scan-shift-sim:
	python3 -B scripts/scan_shift_sim.py --build $(BUILD) --top-dir $(TOP_DIR) --partition-dir $(PARTITION_DIR) \
	  --out $(CHECKS)/scan_shift_sim --work $(CHECKS)/netlist_sim --libs '$(CELL_LIBS)' --macro-libs '$(SRAM_LIBS)' \
	  --period-ns $(CORE_PERIOD_NS) --jobs $(CHECK_JOBS)

# the derivative's window buffer is two SRAMs
TOP_SRAMS = $(if $(filter $(COMPACT_BUILD),$(TOP_DIR)),5,4)

bist-netlist-sim:
	python3 -B scripts/bist_netlist_sim.py --build $(BUILD) --top-dir $(TOP_DIR) --partition-dir $(PARTITION_DIR) \
	  --out $(CHECKS)/bist_netlist_sim --work $(CHECKS)/netlist_sim --libs '$(CELL_LIBS)' --top-srams $(TOP_SRAMS) \
	  --period-ns $(CORE_PERIOD_NS) --jobs $(CHECK_JOBS)

flat-timing:
	python3 -B scripts/flat_timing.py --build $(BUILD) --top-dir $(TOP_DIR) --partition-dir $(PARTITION_DIR) \
	  --constraints constraints/$(TOP_LEVEL) --out $(CHECKS)/flat_timing --libs '$(CELL_LIBS)' \
	  --macro-libs '$(SRAM_LIBS)' --jobs $(CHECK_JOBS)

level-figures: $(BUILD)/macros/fakeregfile_128x64.lef
	python3 -B scripts/level_figures.py --build $(BUILD) --top-dir $(TOP_DIR) --partition-dir $(PARTITION_DIR) \
	  --constraints constraints/$(TOP_LEVEL) --partition-constraints constraints/$(PARTITION_LEVEL) \
	  --out $(CHECKS)/level_figures --libs '$(CELL_LIBS)' --quadrant-libs '$(call macro_libs,$(PARTITION_LEVEL))' \
	  --lamprey-libs '$(call macro_libs,$(TOP_LEVEL))' --tech-lef $(TECH_LEF) --cell-lefs '$(CELL_LEFS)' \
	  --quadrant-lefs '$(call macro_lefs,$(PARTITION_LEVEL))' --lamprey-lefs '$(call macro_lefs,$(TOP_LEVEL))' \
	  --jobs $(CHECK_JOBS)

# benches of the spare levels' own on a release's rtl, read from its design file: the top's events a kcycle into
# one quadrant with the banks rotating, which is also each top's rate check, a register read over a core
# reset and lane words at a core reset, and the pooled map across the epoch wrap at the partition
RATE_DESIGN = $(XCHECK_DESIGN)
DEFECTS_DESIGN = designs/$(SPARE_TOP).json
DEFECTS_PARTITION_DESIGN = designs/$(SPARE_PARTITION).json
DEFECTS_RUNS := rate read_reset lane_reset lane_reset_short
DEFECTS_PARTITION_RUNS := wrap schedule
design_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
top_bench = timeout 300 $(SIM) $(SIM_FLAGS) $(SIM_LIBRARY_FLAGS) --top lamprey_defects_tb $(sort $(wildcard models/*.sv)) \
  $(call design_files,$(1)) spare/tb/lamprey_defects_tb.sv

.PHONY: rate-check defects-bench
rate-check:
	@mkdir -p $(CHECKS)/rate_check
	@log=$(CHECKS)/rate_check/rate.log; $(call top_bench,$(RATE_DESIGN)) +test=rate > $$log 2>&1; \
	grep -m 1 '^RATE ' $$log | sed 's/^RATE /FIGURE rate $(notdir $(basename $(RATE_DESIGN))): /' \
	  || echo "FAIL rate $(RATE_DESIGN): no figure in $$log"; \
	if grep -qx 'BENCH PASS' $$log; then echo "PASS rate $(RATE_DESIGN)"; \
	else echo "FAIL rate $(RATE_DESIGN) ($$log)"; grep -m 3 MISMATCH $$log | sed 's/^/  /'; false; fi

defects-bench:
	@mkdir -p $(CHECKS)/defects_bench
	@failed=0; \
	for run in $(DEFECTS_RUNS); do \
	  log=$(CHECKS)/defects_bench/$$run.log; \
	  if $(call top_bench,$(DEFECTS_DESIGN)) +test=$$run > $$log 2>&1 && grep -qx 'BENCH PASS' $$log; then \
	    echo "PASS defects $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL defects $$run ($$log)"; grep -m 3 -E 'MISMATCH|FAIL|rror' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	for run in $(DEFECTS_PARTITION_RUNS); do \
	  log=$(CHECKS)/defects_bench/$$run.log; \
	  if timeout 300 $(SIM) $(SIM_FLAGS) --top quadrant_wrap_tb $(sort $(wildcard models/*.sv)) \
	    $(call design_files,$(DEFECTS_PARTITION_DESIGN)) \
	    spare/tb/quadrant_wrap_tb.sv +test=$$run > $$log 2>&1 && grep -qx 'BENCH PASS' $$log; then \
	    echo "PASS defects $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL defects $$run ($$log)"; grep -m 3 -E 'MISMATCH|FAIL|rror' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# the lane writers' reopening after core resets swept over the sensor clock's phase, on a release's rtl, with the
# sensor clock at the rated 4 ns and at 6 ns, over five core periods
REOPEN_BENCH_DESIGN = designs/$(REOPEN_TOP).json
REOPEN_RUNS := pulse+sensor_ns=6.0 long+sensor_ns=6.0 pulse+sensor_ns=4.0 long+sensor_ns=4.0

.PHONY: reopen-bench
reopen-bench:
	@mkdir -p $(CHECKS)/reopen_bench
	@failed=0; \
	for run in $(REOPEN_RUNS); do \
	  options=$$(echo "+test=$$run" | sed 's/+\([a-z_]*=\)/ +\1/g; s/^+test= /+test=/'); \
	  log=$(CHECKS)/reopen_bench/$$(echo $$run | tr '+=' '__').log; \
	  if timeout 300 $(SIM) $(SIM_FLAGS) $(SIM_LIBRARY_FLAGS) --top lane_reopen_tb $(sort $(wildcard models/*.sv)) \
	    $(call design_files,$(REOPEN_BENCH_DESIGN)) reopen/tb/lane_reopen_tb.sv $$options > $$log 2>&1 \
	    && grep -qx 'BENCH PASS' $$log; then \
	    echo "PASS reopen $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL reopen $$run ($$log)"; grep -m 3 -E 'MISMATCH|FAIL|rror' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# spare groups of both levels against the stitch stage's lists, and the hand-off lists of the spare cells
.PHONY: spare-check
spare-check:
	@mkdir -p $(CHECKS)/spare_check
	@failed=0; for level in $(PARTITION_DIR) $(TOP_DIR); do \
	  name=$$(basename $$level); \
	  used=; if [ -f $$level/reports/metal_eco.txt ]; then used="--used $$level/reports/metal_eco.txt"; fi; \
	  python3 -B scripts/spare_check.py $$level $(foreach lef,$(CELL_LEFS),--lef $(lef)) $$used \
	    --list $(CHECKS)/spare_check/spares_$$name.txt > $(CHECKS)/spare_check/$$name.log 2>&1 || failed=1; \
	  cat $(CHECKS)/spare_check/$$name.log; \
	done; [ $$failed -eq 0 ]

# the checks run one after the other, because the two simulations share their builds
own-checks:
	@mkdir -p $(CHECKS)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  echo "$$verdict $$check ($$(($$(date +%s) - start)) s, $(CHECKS)/$$check.log)"; \
	  grep '^FAIL' $(CHECKS)/$$check.log | sed 's/^/  /'; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CHECKS)/summary; \
	[ $$failed -eq 0 ]

# the same checks and the four-state reset check on the eco's top and rtl, beside the unchanged partition
.PHONY: own-checks-eco
own-checks-eco: eco-rtl
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS='$(OWN_CHECKS) xcheck' CHECKS=$(CHECKS)/eco \
	  TOP_DIR=$(ECO_BUILD) XCHECK_DESIGN=designs/$(ECO_NAME).json XCHECK_DIR=$(CHECKS)/eco/xcheck

# and on the derivative's top and rtl copy
.PHONY: own-checks-compact
own-checks-compact: compact-rtl
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS='$(OWN_CHECKS) xcheck' CHECKS=$(CHECKS)/compact \
	  TOP_DIR=$(COMPACT_BUILD) XCHECK_DESIGN=designs/$(COMPACT).json XCHECK_DIR=$(CHECKS)/compact/xcheck

# and on both levels of the 1.1 GHz grade and its rtl copy, with the simulations at its core period
.PHONY: own-checks-grade
own-checks-grade: grade-rtl
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS='$(OWN_CHECKS) xcheck stream-bench' CHECKS=$(CHECKS)/grade \
	  TOP_DIR=$(BUILD)/$(GRADE_TOP) PARTITION_DIR=$(BUILD)/$(GRADE_PARTITION) TOP_LEVEL=$(GRADE_TOP) \
	  PARTITION_LEVEL=$(GRADE_PARTITION) CORE_PERIOD_NS=0.909 TOP_SRAMS=5 \
	  XCHECK_DESIGN=designs/$(GRADE_TOP).json XCHECK_DIR=$(CHECKS)/grade/xcheck

# and on both spare levels, with the write buffer bench, the spare groups and the coupling screen of each level
.PHONY: own-checks-spare coupling-screen-spare
own-checks-spare: spare-rtl
	@$(MAKE) --no-print-directory own-checks BENCH_RTL_DIR=$(SPARE_RTL_DIR) \
	  OWN_CHECKS='$(OWN_CHECKS) xcheck stream-bench write-buffer-bench defects-bench reopen-bench spare-check coupling-screen-spare' \
	  CHECKS=$(CHECKS)/spare TOP_DIR=$(BUILD)/$(SPARE_TOP) PARTITION_DIR=$(BUILD)/$(SPARE_PARTITION) \
	  TOP_LEVEL=$(SPARE_TOP) PARTITION_LEVEL=$(SPARE_PARTITION) CORE_PERIOD_NS=0.909 TOP_SRAMS=5 \
	  XCHECK_DESIGN=designs/$(SPARE_TOP).json XCHECK_DIR=$(CHECKS)/spare/xcheck REOPEN_BENCH_DESIGN=designs/$(SPARE_TOP).json

coupling-screen-spare:
	@$(MAKE) --no-print-directory coupling-screen COUPLING_LEVEL=$(SPARE_PARTITION)
	@$(MAKE) --no-print-directory coupling-screen COUPLING_LEVEL=$(SPARE_TOP)

# and on release 1.5's top beside the spare partition, with the reopening bench; the top's constraints and
# macros are the spare top's
.PHONY: own-checks-reopen coupling-screen-reopen
own-checks-reopen: reopen-rtl
	@$(MAKE) --no-print-directory own-checks BENCH_RTL_DIR=$(REOPEN_RTL_DIR) \
	  OWN_CHECKS='$(OWN_CHECKS) xcheck stream-bench write-buffer-bench defects-bench reopen-bench spare-check coupling-screen-reopen' \
	  CHECKS=$(CHECKS)/reopen TOP_DIR=$(REOPEN_BUILD) PARTITION_DIR=$(BUILD)/$(SPARE_PARTITION) \
	  TOP_LEVEL=$(SPARE_TOP) PARTITION_LEVEL=$(SPARE_PARTITION) CORE_PERIOD_NS=0.909 TOP_SRAMS=5 \
	  XCHECK_DESIGN=designs/$(REOPEN_TOP).json XCHECK_DIR=$(CHECKS)/reopen/xcheck \
	  DEFECTS_DESIGN=designs/$(REOPEN_TOP).json REOPEN_BENCH_DESIGN=designs/$(REOPEN_TOP).json

coupling-screen-reopen:
	@$(MAKE) --no-print-directory coupling-screen COUPLING_LEVEL=$(SPARE_TOP) COUPLING_DIR=$(REOPEN_BUILD)

# base layers of one level's GDS before and after a metal-only ECO, both files and the top cell given by the caller
.PHONY: base-layers
base-layers:
	@test -n "$(BASE_BEFORE)" -a -n "$(BASE_AFTER)" -a -n "$(BASE_TOP)" || { echo "FAIL base layers: set BASE_BEFORE, BASE_AFTER and BASE_TOP"; exit 1; }
	@mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) scripts/base_layers.py --before $(BASE_BEFORE) --after $(BASE_AFTER) --top $(BASE_TOP) \
	  --report $(CHECKS)/base_layers.txt

# the stream ready's hold read from the top alone at FF, with the reference register that the top's own
# reading takes for its budget; flat timing reports the same path from the flat reading's reference
ready-reference:
	$(call pnr_env,$(TOP_LEVEL)) BUILD_DIR=$(TOP_DIR) PARTITION_DIR=$(PARTITION_DIR) OUT_DIR=$(CHECKS)/ready_reference \
	  CONSTRAINTS=constraints/$(TOP_LEVEL) MACRO_LIBS='$(SRAM_LIBS)' sta -no_splash -threads 1 -exit \
	  scripts/ready_reference.tcl > $(CHECKS)/ready_reference.log 2>&1 || { tail -5 $(CHECKS)/ready_reference.log; exit 1; }
	@grep '^top ' $(CHECKS)/ready_reference.log

# coupling screen of one routed level with its own mode constraints, a top with its partition's views
COUPLING_LEVEL = $(GRADE_PARTITION)
COUPLING_DIR = $(BUILD)/$(COUPLING_LEVEL)

.PHONY: coupling-screen
coupling-screen:
	python3 -B scripts/coupling_screen.py --dir $(COUPLING_DIR) --constraints constraints/$(COUPLING_LEVEL) \
	  --out $(CHECKS)/coupling/$(notdir $(COUPLING_DIR)) --libs '$(CELL_LIBS)' \
	  --macro-libs '$(call macro_libs,$(COUPLING_LEVEL))' --jobs $(CHECK_JOBS)

# the grade's own benches run on an rtl copy, the grade's unless told
BENCH_RTL_DIR ?= $(GRADE_RTL_DIR)

# the grade's stream bench on its rtl copy's stream module, each run on its own; a run that fails or hangs
# fails the target
STREAM_BENCH_DIR = $(CHECKS)/stream_bench
STREAM_RUNS := ready_high+first_beat_cycles=3 ready_low_first_beat ready_toggle ready_random+seed=1 \
  ready_random+seed=2 ready_random+seed=3 core_reset

.PHONY: stream-bench ready-reference
stream-bench:
	@mkdir -p $(STREAM_BENCH_DIR)
	@failed=0; \
	for run in $(STREAM_RUNS); do \
	  name=$${run%%+*}; options=$$(echo "+test=$$run" | sed 's/+\([a-z_]*=\)/ +\1/g; s/^+test= /+test=/'); \
	  log=$(STREAM_BENCH_DIR)/$$(echo $$run | tr '+=' '__').log; \
	  if timeout 120 $(SIM) $(SIM_FLAGS) --top stream_tb grade/tb/stream_tb.sv $(BENCH_RTL_DIR)/rtl/top/axis_stream.sv \
	    $$options > $$log 2>&1 && grep -qx "BENCH PASS" $$log; then \
	    echo "PASS stream $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL stream $$run ($$log)"; grep -m 3 -E 'FAIL|MISMATCH|error' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# the grade's write buffer bench on its rtl copy's time-surface bank, in the same way
WRITE_BUFFER_BENCH_DIR = $(CHECKS)/write_buffer_bench
WRITE_BUFFER_RUNS := posts random+seed=1 random+seed=2 scrub
WRITE_BUFFER_FILES = grade/tb/write_buffer_tb.sv $(addprefix $(BENCH_RTL_DIR)/rtl/quadrant/,bank.sv bank_arbiter.sv \
  write_buffer.sv scrub.sv) $(BENCH_RTL_DIR)/rtl/common/sram_256x128.sv models/fakeram_256x128.sv

.PHONY: write-buffer-bench
write-buffer-bench:
	@mkdir -p $(WRITE_BUFFER_BENCH_DIR)
	@failed=0; \
	for run in $(WRITE_BUFFER_RUNS); do \
	  options=$$(echo "+test=$$run" | sed 's/+\([a-z_]*=\)/ +\1/g; s/^+test= /+test=/'); \
	  log=$(WRITE_BUFFER_BENCH_DIR)/$$(echo $$run | tr '+=' '__').log; \
	  if timeout 120 $(SIM) $(SIM_FLAGS) --top write_buffer_tb $(WRITE_BUFFER_FILES) $$options > $$log 2>&1 \
	    && grep -qx "BENCH PASS" $$log; then \
	    echo "PASS write buffer $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL write buffer $$run ($$log)"; grep -m 3 '^FAIL' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# whole sign-off: both levels of release 1.0 to GDS, the ECO of release 1.1 on the top, the derivative of
# release 1.2 on the partition, both levels of release 1.3's grade, both spare levels of release 1.4 and the
# metal-only change of release 1.5 on the spare top, then the
# sign-off command on each, in both power configurations, and the project's own checks on each top. Each partition
# runs ahead of its top, since the tops find their whole runs under their names.
# The tops' whole runs go one after the other, because each takes most of the memory, with the shift power runs
# and the own checks beside them. Every step runs even when one before it fails, and the summary names each.
# RELEASE=1 runs each whole sign-off at the release bars, with the faults that need a full layout; the shift runs
# keep their two groups, which the release bars do not take.
SIGNOFF_CORES ?= 8
RELEASE ?=
SIGNOFF := $(BUILD)/signoff
release_option = $(if $(RELEASE),--release)
shift_options = -D workload=shift --only power,ir
signoff_step = scripts/signoff_step.sh $(1) signoff/$(2).toml $(3) $(SIGNOFF) -D build=$(BUILD) $(4)

.PHONY: signoff
signoff: signoff-layout
	@$(MAKE) --no-print-directory eco-layout
	@$(MAKE) --no-print-directory compact-layout
	@$(MAKE) --no-print-directory grade-layout
	@$(MAKE) --no-print-directory spare-layout
	@$(MAKE) --no-print-directory reopen-layout
	@rm -rf $(SIGNOFF) && mkdir -p $(SIGNOFF)
	@{ $(call signoff_step,quadrant,quadrant,$(SIGNOFF_CORES),$(release_option)); echo $$? > $(SIGNOFF)/status.quadrant; } & \
	{ $(call signoff_step,quadrant_shift,quadrant,2,$(shift_options)); echo $$? > $(SIGNOFF)/status.quadrant_shift; } & \
	{ $(call signoff_step,quadrant_1100,quadrant_1100,$(SIGNOFF_CORES),$(release_option)); \
	  echo $$? > $(SIGNOFF)/status.quadrant_1100; } & \
	{ $(call signoff_step,quadrant_1100_shift,quadrant_1100,2,$(shift_options)); echo $$? > $(SIGNOFF)/status.quadrant_1100_shift; } & \
	{ $(MAKE) --no-print-directory own-checks > $(SIGNOFF)/own_checks.log 2>&1; echo $$? > $(SIGNOFF)/status.own_checks; } & \
	wait
	@{ $(call signoff_step,lamprey,lamprey,$(SIGNOFF_CORES),$(release_option)); echo $$? > $(SIGNOFF)/status.lamprey; } & \
	{ $(call signoff_step,lamprey_shift,lamprey,3,$(shift_options)); echo $$? > $(SIGNOFF)/status.lamprey_shift; } & \
	{ $(MAKE) --no-print-directory own-checks-eco > $(SIGNOFF)/own_checks_eco.log 2>&1; echo $$? > $(SIGNOFF)/status.own_checks_eco; } & \
	wait
	@{ $(call signoff_step,lamprey_drop_clear,lamprey_drop_clear,$(SIGNOFF_CORES),$(release_option)); \
	  echo $$? > $(SIGNOFF)/status.lamprey_drop_clear; } & \
	{ $(call signoff_step,lamprey_drop_clear_shift,lamprey_drop_clear,4,$(shift_options)); \
	  echo $$? > $(SIGNOFF)/status.lamprey_drop_clear_shift; } & \
	{ $(call signoff_step,quadrant_spare,quadrant_spare,4,$(release_option)); echo $$? > $(SIGNOFF)/status.quadrant_spare; } & \
	{ $(call signoff_step,quadrant_spare_shift,quadrant_spare,2,$(shift_options)); echo $$? > $(SIGNOFF)/status.quadrant_spare_shift; } & \
	wait
	@{ $(call signoff_step,lamprey_compact,lamprey_compact,$(SIGNOFF_CORES),$(release_option)); \
	  echo $$? > $(SIGNOFF)/status.lamprey_compact; } & \
	{ $(call signoff_step,lamprey_compact_shift,lamprey_compact,3,$(shift_options)); \
	  echo $$? > $(SIGNOFF)/status.lamprey_compact_shift; } & \
	{ $(MAKE) --no-print-directory own-checks-compact > $(SIGNOFF)/own_checks_compact.log 2>&1; \
	  echo $$? > $(SIGNOFF)/status.own_checks_compact; } & \
	wait
	@{ $(call signoff_step,lamprey_1100,lamprey_1100,$(SIGNOFF_CORES),$(release_option)); \
	  echo $$? > $(SIGNOFF)/status.lamprey_1100; } & \
	{ $(call signoff_step,lamprey_1100_shift,lamprey_1100,3,$(shift_options)); \
	  echo $$? > $(SIGNOFF)/status.lamprey_1100_shift; } & \
	{ $(MAKE) --no-print-directory own-checks-grade > $(SIGNOFF)/own_checks_grade.log 2>&1; \
	  echo $$? > $(SIGNOFF)/status.own_checks_grade; } & \
	wait
	@{ $(call signoff_step,lamprey_spare,lamprey_spare,$(SIGNOFF_CORES),$(release_option)); \
	  echo $$? > $(SIGNOFF)/status.lamprey_spare; } & \
	{ $(call signoff_step,lamprey_spare_shift,lamprey_spare,3,$(shift_options)); \
	  echo $$? > $(SIGNOFF)/status.lamprey_spare_shift; } & \
	{ $(MAKE) --no-print-directory own-checks-spare > $(SIGNOFF)/own_checks_spare.log 2>&1; \
	  echo $$? > $(SIGNOFF)/status.own_checks_spare; } & \
	wait
	@{ $(call signoff_step,lamprey_reopen,lamprey_reopen,$(SIGNOFF_CORES),$(release_option)); \
	  echo $$? > $(SIGNOFF)/status.lamprey_reopen; } & \
	{ $(call signoff_step,lamprey_reopen_shift,lamprey_reopen,3,$(shift_options)); \
	  echo $$? > $(SIGNOFF)/status.lamprey_reopen_shift; } & \
	{ $(MAKE) --no-print-directory own-checks-reopen > $(SIGNOFF)/own_checks_reopen.log 2>&1; \
	  echo $$? > $(SIGNOFF)/status.own_checks_reopen; } & \
	wait
	@cat $(SIGNOFF)/own_checks.log $(SIGNOFF)/own_checks_eco.log $(SIGNOFF)/own_checks_compact.log $(SIGNOFF)/own_checks_grade.log \
	  $(SIGNOFF)/own_checks_spare.log $(SIGNOFF)/own_checks_reopen.log | grep -E '^(PASS|FAIL|[0-9]+ passed)' | sed 's/^/own checks: /'
	@passed=0; failed=0; \
	for status in $(SIGNOFF)/status.*; do \
	  if [ "$$(cat $$status)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAIL $${status##*.}"; fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(SIGNOFF)/summary; \
	[ $$failed -eq 0 ]

# release 1.5 alone: its levels to GDS, the spare partition's whole sign-off, then the changed top's with its
# shift power run and own checks, each at the release bars with RELEASE=1
.PHONY: signoff-reopen
signoff-reopen:
	@$(MAKE) --no-print-directory reopen-layout
	@rm -rf $(SIGNOFF) && mkdir -p $(SIGNOFF)
	@{ $(call signoff_step,quadrant_spare,quadrant_spare,$(SIGNOFF_CORES),$(release_option)); echo $$? > $(SIGNOFF)/status.quadrant_spare; } & \
	{ $(call signoff_step,quadrant_spare_shift,quadrant_spare,2,$(shift_options)); echo $$? > $(SIGNOFF)/status.quadrant_spare_shift; } & \
	wait
	@{ $(call signoff_step,lamprey_reopen,lamprey_reopen,$(SIGNOFF_CORES),$(release_option)); \
	  echo $$? > $(SIGNOFF)/status.lamprey_reopen; } & \
	{ $(call signoff_step,lamprey_reopen_shift,lamprey_reopen,3,$(shift_options)); \
	  echo $$? > $(SIGNOFF)/status.lamprey_reopen_shift; } & \
	{ $(MAKE) --no-print-directory own-checks-reopen > $(SIGNOFF)/own_checks_reopen.log 2>&1; \
	  echo $$? > $(SIGNOFF)/status.own_checks_reopen; } & \
	wait
	@grep -E '^(PASS|FAIL|[0-9]+ passed)' $(SIGNOFF)/own_checks_reopen.log | sed 's/^/own checks: /'
	@passed=0; failed=0; \
	for status in $(SIGNOFF)/status.*; do \
	  if [ "$$(cat $$status)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAIL $${status##*.}"; fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(SIGNOFF)/summary; \
	[ $$failed -eq 0 ]
