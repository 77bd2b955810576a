SYNTH ?= gatesyn
PNR ?= laypnr
EQCHECK ?= eqcheck

THREADS := 8
SDC_DIR := /opt/signoff

.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%/synth.stamp $(BUILD)/%/synth/netlist.v \
  $(BUILD)/%/floorplan.stamp $(BUILD)/%/floorplan.odb $(BUILD)/%/scan.stamp $(BUILD)/%/scan.odb \
  $(BUILD)/%/place.stamp $(BUILD)/%/place.odb $(BUILD)/%/stitch.stamp $(BUILD)/%/stitch.odb \
  $(BUILD)/%/placed.stamp $(BUILD)/%/placed.odb
FORCE:

macro_lefs = $(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef) $(filter %.lef,$($(1)_VIEWS))
macro_libs = $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib) \
  $(subst _slow.lib,_CORNER.lib,$(filter %.lib,$($(1)_VIEWS)))
slow_libs = $(subst CORNER,slow,$(call macro_libs,$(1)))

# synthesis times a black box by its view where that is built, else leaves it untimed
synth_libs = $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib) $(wildcard $(filter %.lib,$($(1)_VIEWS)))

# a stage runs again only when the content of its inputs or settings changes,
# since its stamp holds their digest and is rewritten only when that differs
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(subst ',,$(strip $(2)))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# each stage logs to logs/STAGE.log and shows its end on failure
define run
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@( $(3) ) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -25 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

pnr_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(call macro_lefs,$(1))' \
  CELL_LIBS='$(CELL_LIBS)' MACRO_LIBS='$(call macro_libs,$(1))' DONT_USE='$(DONT_USE)' \
  FLOW_SDC=$($(1)_SDC) NETLIST=$(BUILD)/$(1)/synth/netlist.v THREADS=$(THREADS)
pnr = $(call pnr_env,$(1)) $(PNR) -exit flow/stages/$(2).tcl
flow_scripts = flow/lib.tcl flow/$(1)/setup.tcl flow/stages/$(2).tcl

# synthesis
$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,tools/synth.tcl $($*_RTL) $($*_SDC) $(CELL_LIBS) $(call synth_libs,$*), \
	  $(SYNTH) $($*_BLACKBOXES) $(DONT_USE) $(THREADS))

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth.stamp
	@rm -rf $(BUILD)/$*/synth
	$(call run,$*,synth,$(SYNTH) tools/synth.tcl top $* out $(BUILD)/$*/synth threads $(THREADS) \
	  rtl '$($*_RTL)' sdc $($*_SDC) sdc_dir $(SDC_DIR) blackboxes '$($*_BLACKBOXES)' dont_use '$(DONT_USE)' \
	  cell_libs '$(CELL_LIBS)' macro_libs '$(call synth_libs,$*)')

# floorplan, scan swap, global placement, scan stitch, repair
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth/netlist.v $$($$*_VIEWS) FORCE
	$(call stamp,$(BUILD)/$*/synth/netlist.v $(call flow_scripts,$*,floorplan) flow/$*/floorplan.tcl \
	  $($*_SDC) $(call macro_lefs,$*) $(subst CORNER,slow,$(call macro_libs,$*)),$(call pnr_env,$*))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call run,$*,floorplan,$(call pnr,$*,floorplan))

$(BUILD)/%/scan.stamp: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$(BUILD)/$*/floorplan.def $(call flow_scripts,$*,scan_swap),$(call pnr_env,$*))

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.stamp
	$(call run,$*,scan_swap,$(call pnr,$*,scan_swap))

$(BUILD)/%/place.stamp: $(BUILD)/%/scan.odb FORCE
	$(call stamp,$(BUILD)/$*/scan.def $(call flow_scripts,$*,global_place) $($*_SDC),$(call pnr_env,$*))

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	$(call run,$*,global_place,$(call pnr,$*,global_place))

$(BUILD)/%/stitch.stamp: $(BUILD)/%/place.odb FORCE
	$(call stamp,$(BUILD)/$*/place.def $(call flow_scripts,$*,scan_stitch),$(call pnr_env,$*))

$(BUILD)/%/stitch.odb: $(BUILD)/%/stitch.stamp
	$(call run,$*,scan_stitch,$(call pnr,$*,scan_stitch))

$(BUILD)/%/placed.stamp: $(BUILD)/%/stitch.odb FORCE
	$(call stamp,$(BUILD)/$*/stitch.def $(call flow_scripts,$*,repair) $($*_SDC),$(call pnr_env,$*))

$(BUILD)/%/placed.odb: $(BUILD)/%/placed.stamp
	$(call run,$*,repair,$(call pnr,$*,repair))

# checks of the placed level: constraints, legality and supply, then the floorplan targets
$(BUILD)/%/reports/check.txt: $(BUILD)/%/placed.odb FORCE
	$(call run,$*,check,$(call pnr,$*,check))

$(BUILD)/%/reports/floorplan_check.txt: $(BUILD)/%/placed.odb FORCE
	$(call run,$*,floorplan_check,$(call pnr_env,$*) $(PNR) -exit scripts/check_floorplan.tcl)

# abstract and timing views of the partition, one session for each corner
$(BUILD)/quadrant/views.stamp: $(BUILD)/quadrant/placed.odb FORCE
	$(call stamp,$(BUILD)/quadrant/placed.def $(call flow_scripts,quadrant,views) $(quadrant_SDC),$(call pnr_env,quadrant))

$(BUILD)/quadrant/views/quadrant.lef $(BUILD)/quadrant/views/quadrant_slow.lib &: $(BUILD)/quadrant/views.stamp
	$(call run,quadrant,views_slow,CORNER=SS $(call pnr,quadrant,views))
	$(call run,quadrant,views_typical,CORNER=TT $(call pnr,quadrant,views))
	$(call run,quadrant,views_fast,CORNER=FF $(call pnr,quadrant,views))

# equivalence of the stitched and placed partition with the rtl, shift held off
EQ := $(BUILD)/quadrant/eqcheck
eq_libs = $(CELL_LIBS) $(call slow_libs,quadrant)

$(BUILD)/quadrant/eqcheck.stamp: $(BUILD)/quadrant/placed.odb FORCE
	$(call stamp,$(BUILD)/quadrant/placed.v tools/eqcheck/job.yaml $(quadrant_RTL) $(eq_libs),$(SYNTH) $(EQCHECK))

$(EQ)/pass.txt: $(BUILD)/quadrant/eqcheck.stamp
	@rm -rf $(EQ) && mkdir -p $(EQ)
	$(call run,quadrant,reference,$(SYNTH) ref --top quadrant --threads $(THREADS) --remove-port scan_out \
	  $(foreach lib,$(eq_libs),--lib $(lib)) -o $(EQ)/reference.v $(quadrant_RTL))
	@perl -0pe 's/,(\s*)scan_out(\s*\))/$$2/; s/([(,]\s*)scan_out\s*,\s*/$$1/; s/\boutput(\s*\[[^]]*\])?\s+scan_out;/wire$$1 scan_out;/' \
	  $(BUILD)/quadrant/placed.v > $(EQ)/placed.v
	@sed -e 's|@LIBS@|$(foreach lib,$(eq_libs),$(lib),)|; s|,]|]|' tools/eqcheck/job.yaml > $(EQ)/job.yaml
	@cp -r $(BUILD)/quadrant/synth/stages $(EQ)/stages
	$(call run,quadrant,eqcheck,cd "$$(realpath $(BUILD)/quadrant)" && $(EQCHECK) --config eqcheck/job.yaml)
	@grep "Verdict: EQUIVALENT" $(BUILD)/quadrant/logs/eqcheck.log > $@
	@cat $@
