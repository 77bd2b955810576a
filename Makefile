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

include tools/flow.mk
include mk/ci.mk

.PHONY: synth-quadrant floorplan-quadrant place-quadrant views-quadrant quadrant-placed
.PHONY: check-flow-quadrant check-floorplan-quadrant check-quadrant equivalence-quadrant ci-flow
.PHONY: synth-lamprey floorplan-lamprey place-lamprey check-lamprey lamprey-placed

synth-quadrant: $(BUILD)/quadrant/synth/netlist.v
floorplan-quadrant: $(BUILD)/quadrant/floorplan.odb
place-quadrant: $(BUILD)/quadrant/placed.odb
views-quadrant: $(BUILD)/quadrant/views/quadrant.lef
check-flow-quadrant: $(BUILD)/quadrant/reports/check.txt
check-floorplan-quadrant: $(BUILD)/quadrant/reports/floorplan_check.txt
check-quadrant: check-flow-quadrant check-floorplan-quadrant
quadrant-placed: check-quadrant views-quadrant
equivalence-quadrant: $(BUILD)/quadrant/eqcheck/pass.txt
ci-flow: check-quadrant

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
