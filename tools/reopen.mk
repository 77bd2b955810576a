REOPEN_TOP := lamprey_reopen
REOPEN_RTL_DIR := $(BUILD)/reopen
REOPEN_PATCH ?= reopen/rtl.patch

# release 1.5's rtl: the spare levels' copy with the lane writers' reopening by handshake
.PRECIOUS: $(REOPEN_RTL_DIR)/rtl/files.f

$(REOPEN_RTL_DIR)/rtl.stamp: $(SPARE_RTL_DIR)/rtl/files.f FORCE
	$(call stamp,$(SPARE_RTL_DIR)/rtl.stamp $(REOPEN_PATCH))

$(REOPEN_RTL_DIR)/rtl/files.f: $(REOPEN_RTL_DIR)/rtl.stamp
	@rm -rf $(REOPEN_RTL_DIR)/rtl $(REOPEN_RTL_DIR)/tb
	@cp -r $(SPARE_RTL_DIR)/rtl $(SPARE_RTL_DIR)/tb $(REOPEN_RTL_DIR)/
	@rm -f $(REOPEN_RTL_DIR)/rtl/files.f
	$(call run,reopen,patch_rtl,patch -d $(REOPEN_RTL_DIR) -p1 --no-backup-if-mismatch --fuzz=0 --batch --reject-file=- < $(REOPEN_PATCH))
	@sed 's|^$(SPARE_RTL_DIR)/|$(REOPEN_RTL_DIR)/|' $(SPARE_RTL_DIR)/rtl/files.f > $@.new
	@mv $@.new $@

.PHONY: reopen-rtl
reopen-rtl: $(REOPEN_RTL_DIR)/rtl/files.f

# the mended top synthesized as the spare top is, for the equivalence of the metal-only change
lamprey_reopen_SDC := $(lamprey_spare_SDC)
lamprey_reopen_MACROS := $(lamprey_spare_MACROS)
lamprey_reopen_BLACKBOXES := $(lamprey_spare_BLACKBOXES)
lamprey_reopen_VIEWS := $(lamprey_spare_VIEWS)
lamprey_reopen_FLOW := $(lamprey_spare_FLOW)

.PRECIOUS: $(BUILD)/$(REOPEN_TOP)/synth/netlist.v

$(eval $(call grade_synth_rules,lamprey_reopen,lamprey,$$$$(cat $(REOPEN_RTL_DIR)/rtl/files.f),$(REOPEN_RTL_DIR)/rtl.stamp,$(REOPEN_RTL_DIR)))

# the metal-only change on a copy of the spare top's final views, with the spare list that the change
# leaves, then the mended rtl's synthesis for its equivalence
REOPEN_BUILD := $(BUILD)/$(REOPEN_TOP)
REOPEN_CHANGE := reopen/metal_eco.txt

# elsewhere the changed top's database and GDS are taken as built, so that the generic stages never lay
# it out or stream it again
ifneq ($(abspath $(METAL_ECO_DIR)),$(abspath $(REOPEN_BUILD)))
$(REOPEN_BUILD)/final.odb $(REOPEN_BUILD)/final.gds:
	@test -f $@ || { echo "$@ is missing: make reopen-layout builds it"; exit 1; }
endif

.PHONY: reopen-layout
reopen-layout:
	@$(MAKE) --no-print-directory spare-layout
	@$(MAKE) --no-print-directory metal-eco METAL_ECO_LEVEL=$(SPARE_TOP) METAL_ECO_CHANGE=$(REOPEN_CHANGE) \
	  METAL_ECO_DIR=$(REOPEN_BUILD)
	@cp $(REOPEN_BUILD)/base/reports/spares.txt $(REOPEN_BUILD)/reports/spares.txt
	@$(MAKE) --no-print-directory $(REOPEN_BUILD)/synth/netlist.v

# views of the changed top, by the spare top's settings and constraints on its own database, one session
# a corner; the hand-off rules in the Makefile take the same environment
reopen_env = $(call pnr_env,$(SPARE_TOP)) BUILD_DIR=$(REOPEN_BUILD)

$(REOPEN_BUILD)/views/lamprey.lef $(REOPEN_BUILD)/views/lamprey_slow.lib &: $(REOPEN_BUILD)/final.odb \
  $(call flow_scripts,$(SPARE_TOP),views) $(lamprey_spare_SDC)
	$(call run,$(REOPEN_TOP),views_slow,VIEW_SOURCE=final CORNER=SS $(reopen_env) $(PNR) -exit flow/stages/views.tcl)
	$(call run,$(REOPEN_TOP),views_typical,VIEW_SOURCE=final CORNER=TT $(reopen_env) $(PNR) -exit flow/stages/views.tcl)
	$(call run,$(REOPEN_TOP),views_fast,VIEW_SOURCE=final CORNER=FF $(reopen_env) $(PNR) -exit flow/stages/views.tcl)

$(REOPEN_BUILD)/views/lamprey_typical.lib $(REOPEN_BUILD)/views/lamprey_fast.lib: $(REOPEN_BUILD)/views/lamprey.lef ;
