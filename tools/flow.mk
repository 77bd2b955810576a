SYNTH ?= gatesyn
PNR ?= laypnr
EQCHECK ?= eqcheck

THREADS := 8
SDC_DIR := /opt/signoff

.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%/synth.stamp $(BUILD)/%/synth/netlist.v \
  $(BUILD)/%/floorplan.stamp $(BUILD)/%/floorplan.odb $(BUILD)/%/scan.stamp $(BUILD)/%/scan.odb \
  $(BUILD)/%/place.stamp $(BUILD)/%/place.odb $(BUILD)/%/stitch.stamp $(BUILD)/%/stitch.odb \
  $(BUILD)/%/placed.stamp $(BUILD)/%/placed.odb $(BUILD)/%/cts.stamp $(BUILD)/%/cts.odb \
  $(BUILD)/%/hold_shift.stamp $(BUILD)/%/hold_shift.odb $(BUILD)/%/hold_capture.stamp $(BUILD)/%/hold_capture.odb \
  $(BUILD)/%/global_route.stamp $(BUILD)/%/global_route.odb $(BUILD)/%/routed.stamp $(BUILD)/%/routed.odb \
  $(BUILD)/%/eco.stamp $(BUILD)/%/eco.odb $(BUILD)/%/final.stamp $(BUILD)/%/final.odb $(BUILD)/%/gds.stamp $(BUILD)/%/final.gds
FORCE:

macro_lefs = $(foreach macro,$($(1)_MACROS),$(or $(MACRO_LEF_$(macro)),$(LEF_DIR)/$(macro).lef)) \
  $(filter %.lef,$($(1)_VIEWS))
macro_libs = $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib) \
  $(subst _slow.lib,_CORNER.lib,$(filter %.lib,$($(1)_VIEWS)))
slow_libs = $(subst CORNER,slow,$(call macro_libs,$(1)))
corner_libs = $(sort $(foreach corner,slow fast,$(subst CORNER,$(corner),$(call macro_libs,$(1)))))

# synthesis times a black box by its view where that is built, else leaves it untimed
synth_libs = $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib) $(wildcard $(filter %.lib,$($(1)_VIEWS)))

# a stage runs again only when the content of its inputs or settings changes,
# since its stamp holds their digest and is rewritten only when that differs
# The digest goes to a file of the shell's own, so that makes running side by side never share one.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo '$(subst ',,$(strip $(2)))'; sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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
flow_scripts = flow/lib.tcl flow/$(1)/setup.tcl $($(1)_FLOW) flow/stages/$(2).tcl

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
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth/netlist.v $$($$*_VIEWS) $$(call macro_lefs,$$*) FORCE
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

# clock tree, global route, detailed route, eco, fill and the final database with its parasitics
$(BUILD)/%/cts.stamp: $(BUILD)/%/placed.odb FORCE
	$(call stamp,$(BUILD)/$*/placed.def $(call flow_scripts,$*,cts) flow/$*/clock.tcl $($*_SDC) \
	  $(call corner_libs,$*),$(call pnr_env,$*))

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	$(call run,$*,cts,$(call pnr,$*,cts))

$(BUILD)/%/hold_shift.stamp: $(BUILD)/%/cts.odb FORCE
	$(call stamp,$(BUILD)/$*/cts.def $(call flow_scripts,$*,test_hold) $(wildcard constraints/$*/*.sdc),$(call pnr_env,$*))

$(BUILD)/%/hold_shift.odb: $(BUILD)/%/hold_shift.stamp
	$(call run,$*,hold_shift,TEST_MODE=shift STAGE_INPUT=cts $(call pnr,$*,test_hold))

$(BUILD)/%/hold_capture.stamp: $(BUILD)/%/hold_shift.odb FORCE
	$(call stamp,$(BUILD)/$*/hold_shift.def $(call flow_scripts,$*,test_hold) $(wildcard constraints/$*/*.sdc),$(call pnr_env,$*))

$(BUILD)/%/hold_capture.odb: $(BUILD)/%/hold_capture.stamp
	$(call run,$*,hold_capture,TEST_MODE=capture STAGE_INPUT=hold_shift $(call pnr,$*,test_hold))

# the layout tool's own settings for the repair at global route
GLOBAL_ROUTE_HOOK := tools/hooks/global_route.tcl

$(BUILD)/%/global_route.stamp: $(BUILD)/%/hold_capture.odb FORCE
	$(call stamp,$(BUILD)/$*/hold_capture.def $(call flow_scripts,$*,global_route) $($*_SDC) $(GLOBAL_ROUTE_HOOK),$(call pnr_env,$*))

$(BUILD)/%/global_route.odb: $(BUILD)/%/global_route.stamp
	$(call run,$*,global_route,PRE_GLOBAL_ROUTE_TCL=$(GLOBAL_ROUTE_HOOK) $(call pnr,$*,global_route))

$(BUILD)/%/routed.stamp: $(BUILD)/%/global_route.odb FORCE
	$(call stamp,$(BUILD)/$*/global_route.def $(call flow_scripts,$*,detailed_route),$(call pnr_env,$*))

$(BUILD)/%/routed.odb: $(BUILD)/%/routed.stamp
	$(call run,$*,detailed_route,$(call pnr,$*,detailed_route))

# eco on the routed level
# Its hold repair mends only the ends that miss the margin, since the layout tool otherwise pads every
# end near the margin as well (660 buffers for two ends at the top).
ECO_HOLD_OPTIONS := -hold_missed_only

$(BUILD)/%/eco.stamp: $(BUILD)/%/routed.odb FORCE
	$(call stamp,$(BUILD)/$*/routed.def $(call flow_scripts,$*,eco) flow/$*/eco.tcl $(wildcard constraints/$*/*.sdc) \
	  $(call corner_libs,$*),$(call pnr_env,$*) $(ECO_HOLD_OPTIONS))

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.stamp
	$(call run,$*,eco,ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)' $(call pnr,$*,eco))

$(BUILD)/%/final.stamp: $(BUILD)/%/eco.odb $$($$*_SUPPLY) FORCE
	$(call stamp,$(BUILD)/$*/eco.def $(call flow_scripts,$*,final) $($*_SDC) $($*_SUPPLY),$(call pnr_env,$*))

$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp
	$(call run,$*,final,$(call pnr,$*,final))

$(BUILD)/%/reports/final_power.txt: $(BUILD)/%/final.odb ;

# checks of the placed level: constraints, legality and supply, then the floorplan targets
$(BUILD)/%/reports/check.txt: $(BUILD)/%/placed.odb FORCE
	$(call run,$*,check,$(call pnr,$*,check))

$(BUILD)/%/reports/floorplan_check.txt: $(BUILD)/%/placed.odb FORCE
	$(call run,$*,floorplan_check,$(call pnr_env,$*) $(PNR) -exit scripts/check_floorplan.tcl)

# abstract and timing views, one session for each corner; the partition's come from its final
# database once that exists, and from the placed one before, which is what ci has
view_source = $(if $(filter quadrant,$(1)),$(if $(wildcard $(BUILD)/quadrant/final.odb),final,placed),final)

define views_rules
$$(BUILD)/$(1)/views.stamp: $$(BUILD)/$(1)/$$(call view_source,$(1)).odb FORCE
	$$(call stamp,$$(BUILD)/$(1)/$$(call view_source,$(1)).def $$(call flow_scripts,$(1),views) $$($(1)_SDC),$$(call pnr_env,$(1)) $$(call view_source,$(1)))

$$(BUILD)/$(1)/views/$(1).lef $$(BUILD)/$(1)/views/$(1)_slow.lib &: $$(BUILD)/$(1)/views.stamp
	$$(call run,$(1),views_slow,VIEW_SOURCE=$$(call view_source,$(1)) CORNER=SS $$(call pnr,$(1),views))
	$$(call run,$(1),views_typical,VIEW_SOURCE=$$(call view_source,$(1)) CORNER=TT $$(call pnr,$(1),views))
	$$(call run,$(1),views_fast,VIEW_SOURCE=$$(call view_source,$(1)) CORNER=FF $$(call pnr,$(1),views))
endef
$(foreach level,quadrant lamprey,$(eval $(call views_rules,$(level))))

# equivalence of a stitched and placed partition level with its rtl, shift held off
EQ := $(BUILD)/quadrant/eqcheck
eq_libs = $(CELL_LIBS) $(call slow_libs,$(1))

define equivalence_rules
$(BUILD)/$(1)/eqcheck.stamp: $(BUILD)/$(1)/placed.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/placed.v tools/eqcheck/job.yaml $$($(1)_RTL) $$(call eq_libs,$(1)),$(SYNTH) $(EQCHECK))

$(BUILD)/$(1)/eqcheck/pass.txt: $(BUILD)/$(1)/eqcheck.stamp
	@rm -rf $(BUILD)/$(1)/eqcheck && mkdir -p $(BUILD)/$(1)/eqcheck
	$$(call run,$(1),reference,$(SYNTH) ref --top quadrant --threads $(THREADS) --remove-port scan_out \
	  $$(foreach lib,$$(call eq_libs,$(1)),--lib $$(lib)) -o $(BUILD)/$(1)/eqcheck/reference.v $$($(1)_RTL))
	@perl -0pe 's/,(\s*)scan_out(\s*\))/$$$$2/; s/([(,]\s*)scan_out\s*,\s*/$$$$1/; s/\boutput(\s*\[[^]]*\])?\s+scan_out;/wire$$$$1 scan_out;/' \
	  $(BUILD)/$(1)/placed.v > $(BUILD)/$(1)/eqcheck/placed.v
	@sed -e 's|@LIBS@|$$(foreach lib,$$(call eq_libs,$(1)),$$(lib),)|; s|,]|]|' tools/eqcheck/job.yaml > $(BUILD)/$(1)/eqcheck/job.yaml
	@cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/eqcheck/stages
	$$(call run,$(1),eqcheck,cd "$$$$(realpath $(BUILD)/$(1))" && $(EQCHECK) --config eqcheck/job.yaml)
	@grep "Verdict: EQUIVALENT" $(BUILD)/$(1)/logs/eqcheck.log > $$@
	@cat $$@
endef
$(eval $(call equivalence_rules,quadrant))
