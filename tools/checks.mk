# Project checks that run the simulator: scan shift, four-state reset, clocks

CHECKS_WORK ?= $(BUILD)/checks
CELL_MODELS ?= $(CHECKS_WORK)/cells/asap7_liberty.v
SIM_MODELS := tb/asap7_cells.sv tb/ram/fakeram7_256x256.sv tb/ram/fakeram7_64x28.sv \
  tb/ram/fakeram7_256x34.sv tb/ram/fakeram7_256x32.sv
SIM_OPTIONS := --timescale 1ns/1ps --threads 4 --build-threads 4

# scan shift through every chain of the stitched netlist, routed if there is one
SCAN_NETLIST ?= $(firstword $(wildcard $(DSB_WORK)/final.v) $(DSB_WORK)/placed.v)

.PHONY: check-scan
check-scan: $(CELL_MODELS)
	mkdir -p $(CHECKS_WORK)/scan
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(CHECKS_WORK)/scan
	set -o pipefail; poppy sim $(SIM_OPTIONS) tests/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) \
	  $(CHECKS_WORK)/scan/physical_cells.v $(SIM_MODELS) -f $(CHECKS_WORK)/scan/chains.f \
	  --top scan_shift_tb 2>&1 | tee $(CHECKS_WORK)/scan/shift.log
	grep -q '^SCAN PASS' $(CHECKS_WORK)/scan/shift.log

# four-state reset from an all-X start
.PHONY: check-reset-x
check-reset-x:
	mkdir -p $(CHECKS_WORK)/reset_x
	set -o pipefail; poppy sim $(SIM_OPTIONS) $(SIM_MODELS) -f $(DSB_FILES) tests/reset_x_tb.sv \
	  --top reset_x_tb 2>&1 | tee $(CHECKS_WORK)/reset_x/sim.log
	grep -q '^RESET X PASS' $(CHECKS_WORK)/reset_x/sim.log

# clk_link and clk_cmd against clk_core after reset and after scan shift
.PHONY: check-clocks
check-clocks:
	mkdir -p $(CHECKS_WORK)/clocks
	set -o pipefail; poppy sim $(SIM_OPTIONS) $(SIM_MODELS) -f $(DSB_FILES) tests/clocks_tb.sv \
	  --top clocks_tb 2>&1 | tee $(CHECKS_WORK)/clocks/sim.log
	grep -q '^CLOCKS PASS' $(CHECKS_WORK)/clocks/sim.log

# The flow's clock-tree database as DEF, where no routed layout exists yet
CTS_ODB ?= $(ORFS_RESULTS)/4_cts.odb

$(CHECKS_WORK)/cts/cts.def: $(CTS_ODB)
	mkdir -p $(dir $@)
	CHECK_ODB=$< CHECK_DEF=$@.tmp $(LAYOUT_TOOL) -exit scripts/odb_to_def.tcl
	mv $@.tmp $@
