ECO := drop_clear
ECO_NAME := lamprey_$(ECO)
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_PATCH ?= eco/$(ECO)/rtl.patch
ECO_TB_PATCH ?= $(wildcard eco/$(ECO)/tb.patch)
ECO_REGISTERS ?= eco/$(ECO)/registers.txt
ECO_START := $(BUILD)/lamprey
ECO_TIES := TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L

.PRECIOUS: $(ECO_BUILD)/%.stamp $(ECO_BUILD)/%.odb $(ECO_BUILD)/synth/netlist.v $(ECO_BUILD)/cones.tcl \
  $(ECO_BUILD)/rtl/files.f $(ECO_BUILD)/final.gds

# rtl and bench copies with the change applied; a patch that needs fuzz or leaves a reject fails
eco_apply = patch -d $(ECO_BUILD) -p1 --no-backup-if-mismatch --fuzz=0 --batch --reject-file=- < $(1)

$(ECO_BUILD)/rtl.stamp: FORCE
	$(call stamp,$(sort $(shell find rtl tb -type f)) $(ECO_PATCH) $(ECO_TB_PATCH),$(ECO_TB_PATCH))

$(ECO_BUILD)/rtl/files.f: $(ECO_BUILD)/rtl.stamp
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	@cp -r rtl tb $(ECO_BUILD)/
	$(call run,$(ECO_NAME),patch_rtl,$(call eco_apply,$(ECO_PATCH)) $(if $(ECO_TB_PATCH),&& $(call eco_apply,$(ECO_TB_PATCH))))
	@ls $(ECO_BUILD)/rtl/common/*.sv $(ECO_BUILD)/rtl/top/*.sv | grep '_pkg\.sv$$' > $@.new || true
	@ls $(ECO_BUILD)/rtl/common/*.sv $(ECO_BUILD)/rtl/top/*.sv | grep -v '_pkg\.sv$$' >> $@.new
	@echo $(ECO_BUILD)/rtl/quadrant/quadrant.sv >> $@.new
	@mv $@.new $@

# the changed top, synthesized as the frozen one is
$(ECO_BUILD)/synth.stamp: $(ECO_BUILD)/rtl/files.f FORCE
	$(call stamp,$(ECO_BUILD)/rtl.stamp tools/synth.tcl $(lamprey_SDC) $(CELL_LIBS) $(call synth_libs,lamprey), \
	  $(SYNTH) $(lamprey_BLACKBOXES) $(DONT_USE) $(THREADS))

$(ECO_BUILD)/synth/netlist.v: $(ECO_BUILD)/synth.stamp
	@rm -rf $(ECO_BUILD)/synth
	$(call run,$(ECO_NAME),synth,$(SYNTH) tools/synth.tcl top lamprey out $(ECO_BUILD)/synth threads $(THREADS) \
	  rtl "$$(cat $(ECO_BUILD)/rtl/files.f)" sdc $(lamprey_SDC) sdc_dir $(SDC_DIR) blackboxes '$(lamprey_BLACKBOXES)' \
	  dont_use '$(DONT_USE)' cell_libs '$(CELL_LIBS)' macro_libs '$(call synth_libs,lamprey)')

# fan-in cones of the changed and new registers, as edits of the frozen top's database
$(ECO_BUILD)/cones.stamp: $(ECO_BUILD)/synth/netlist.v $(ECO_START)/final.odb FORCE
	$(call stamp,$(ECO_BUILD)/synth/netlist.v $(ECO_START)/final.v $(ECO_REGISTERS) scripts/eco_cones.py \
	  scripts/netlist.py,$(ECO_TIES))

$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/cones.stamp
	$(call run,$(ECO_NAME),cones,python3 -B scripts/eco_cones.py --top lamprey --old $(ECO_START)/final.v \
	  --new $(ECO_BUILD)/synth/netlist.v --registers $(ECO_REGISTERS) --libs $(CELL_LIBS) \
	  --macro-libs $(call slow_libs,lamprey) --tie-low $(word 1,$(ECO_TIES)) --tie-high $(word 2,$(ECO_TIES)) \
	  --tcl $@ --report $(ECO_BUILD)/reports/cones.txt)

# patch, route and final stages on the frozen top's final database, with the frozen eco's hold options
eco_env = $(call pnr_env,lamprey) BUILD_DIR=$(ECO_BUILD) NETLIST=$(ECO_BUILD)/synth/netlist.v \
  ECO_START=$(ECO_START) ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)'
eco_scripts = flow/lib.tcl flow/lamprey/setup.tcl flow/lamprey/eco.tcl eco/stages/common.tcl eco/stages/$(1).tcl

$(ECO_BUILD)/patch.stamp: $(ECO_BUILD)/cones.tcl $(ECO_START)/final.odb FORCE
	$(call stamp,$(ECO_BUILD)/cones.tcl $(ECO_START)/final.def $(ECO_START)/final_slow.spef $(call eco_scripts,patch) \
	  $(wildcard constraints/lamprey/*.sdc) $(call corner_libs,lamprey),$(eco_env))

$(ECO_BUILD)/patch.odb: $(ECO_BUILD)/patch.stamp
	$(call run,$(ECO_NAME),patch,$(eco_env) $(PNR) -exit eco/stages/patch.tcl)

$(ECO_BUILD)/route.stamp: $(ECO_BUILD)/patch.odb FORCE
	$(call stamp,$(ECO_BUILD)/patch.def $(call eco_scripts,route) $(wildcard constraints/lamprey/*.sdc) \
	  $(call corner_libs,lamprey),$(eco_env))

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.stamp
	$(call run,$(ECO_NAME),route,$(eco_env) $(PNR) -exit eco/stages/route.tcl)

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/route.odb FORCE
	$(call stamp,$(ECO_BUILD)/route.def $(call eco_scripts,final) $(wildcard constraints/lamprey/*.sdc) \
	  $(call corner_libs,lamprey),$(eco_env))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	$(call run,$(ECO_NAME),final,$(eco_env) $(PNR) -exit eco/stages/final.tcl)

# gds with the partition's inside, and the views, one session a corner
$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/final.odb FORCE
	$(call stamp,$(ECO_BUILD)/final.def scripts/write_gds.py $(call macro_lefs,lamprey) $(lamprey_GDS),$(EMPTY_LAYOUTS))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp $(lamprey_GDS)
	$(call run,$(ECO_NAME),gds,$(KLAYOUT_PYTHON) scripts/write_gds.py --def $(ECO_BUILD)/final.def --top lamprey \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,lamprey),--lef $(lef)) \
	  $(foreach gds,$(lamprey_GDS),--gds $(gds)) $(foreach name,$(EMPTY_LAYOUTS),--allow-empty '$(name)') --output $@)

$(ECO_BUILD)/views.stamp: $(ECO_BUILD)/final.odb FORCE
	$(call stamp,$(ECO_BUILD)/final.def $(call flow_scripts,lamprey,views) $(lamprey_SDC),$(eco_env))

$(ECO_BUILD)/views/lamprey.lef $(ECO_BUILD)/views/lamprey_slow.lib &: $(ECO_BUILD)/views.stamp
	$(call run,$(ECO_NAME),views_slow,VIEW_SOURCE=final CORNER=SS $(eco_env) $(PNR) -exit flow/stages/views.tcl)
	$(call run,$(ECO_NAME),views_typical,VIEW_SOURCE=final CORNER=TT $(eco_env) $(PNR) -exit flow/stages/views.tcl)
	$(call run,$(ECO_NAME),views_fast,VIEW_SOURCE=final CORNER=FF $(eco_env) $(PNR) -exit flow/stages/views.tcl)

eco-rtl: $(ECO_BUILD)/rtl/files.f
eco-synth: $(ECO_BUILD)/synth/netlist.v

# the frozen top is finished first, in a make of its own, as its own targets are
eco-layout:
	@$(MAKE) --no-print-directory gds-lamprey views-lamprey
	@$(MAKE) --no-print-directory $(ECO_BUILD)/final.gds $(ECO_BUILD)/views/lamprey.lef
