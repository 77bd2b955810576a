# simulator for the four-state reset check
SIM ?= poppy sim
SIM_FLAGS ?= --timescale 1ns/1ps -nospecify --seed 1
SIM_CELL_MODELS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SIM_LIBRARY_FLAGS ?= $(addprefix -v ,$(SIM_CELL_MODELS))

sim_environment = SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" SIM_LIBRARY_FLAGS="$(SIM_LIBRARY_FLAGS)"

.PHONY: xcheck xcheck-fault

# the design file, and with it the rtl tree, comes from the command line only (XCHECK_DESIGN=...)
XCHECK_DESIGN = designs/lamprey.json
XCHECK_DIR = $(BUILD)/xcheck

xcheck:
	$(sim_environment) scripts/xcheck_reset.sh --design $(XCHECK_DESIGN) --work $(XCHECK_DIR)

# the deliberately broken reset must be caught: the check has to run and find an unknown output
xcheck-fault:
	$(sim_environment) scripts/xcheck_reset.sh --design $(XCHECK_DESIGN) --work $(BUILD)/xcheck-fault \
	  tests/faults/stream_valid_reset.patch; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "xcheck-fault: caught"; else echo "xcheck-fault: not caught (status $$status)"; exit 1; fi
