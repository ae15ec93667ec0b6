# DSB on OpenROAD-flow-scripts, ASAP7
# Paths count from the repository's root, DSB_ROOT, which the make include sets.

export DESIGN_NAME = dsb
export DESIGN_NICKNAME = dsb
export PLATFORM = asap7

DSB_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DSB_HOOKS = $(DSB_ROOT)/flow/scripts
export DSB_PIN_ORDER ?= $(DSB_ROOT)/flow/pin_order.txt
export DSB_SDC = $(DSB_ROOT)/constraints/func.sdc

# synthesis is done ahead of the flow; these name its netlist and constraints
export VERILOG_FILES = $(DSB_ROOT)/rtl/dsb.sv
export SDC_FILE = $(DSB_SDC)

# libraries: LVT cells with SLVT allowed, slow and fast corners, the four SRAMs
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
DSB_MACROS = fakeram7_256x256 fakeram7_64x28 fakeram7_256x34 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(DSB_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(foreach macro,$(DSB_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The clock wrappers instantiate RVT cells, so both corners carry the RVT
# libraries too; DONT_USE_CELLS keeps every other cell off them.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,R,$(WC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,R,$(BC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export NUM_CORES ?= 4

# floorplan: the outline fixed at RTL freeze, 53% starting utilization at
# 1.2:1 (core 321.84 x 267.84 um in a 2.16 um margin), pins from the pin order
export PRE_FLOORPLAN_TCL = $(DSB_HOOKS)/floorplan.tcl
export DSB_UTILIZATION = 53
export DSB_CORE_WIDTH = 321.84
export DSB_CORE_HEIGHT = 267.84
export DSB_CORE_MARGIN = 2.16
export POST_FLOORPLAN_TCL = $(DSB_HOOKS)/scan_swap.tcl
export IO_CONSTRAINTS = $(DSB_HOOKS)/pins.tcl

# macros, taps and grid
export MACRO_PLACEMENT_TCL = $(DSB_HOOKS)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(DSB_HOOKS)/taps.tcl
export PDN_TCL = $(DSB_HOOKS)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DSB_HOOKS)/scan_stitch.tcl

# Clocks of scan chains 0 to 7 in shift order, joined by "+" where a chain
# passes through a lockup latch to the next clock tree. The domains hold 645
# (clk_cmd), 31,921 (clk_core), 18,737 (clk_link) and 160 (clk_ring) flops,
# which the stitch joins in this order and cuts into eight chains of 6,432 or
# 6,433. The constraints time each scan_in on the clock of its chain's first
# flop and each scan_out on that of its last.
export DSB_SCAN_CHAINS = clk_cmd+clk_core clk_core clk_core clk_core clk_core clk_core+clk_link clk_link clk_link+clk_ring
export PRE_DETAIL_PLACE_TCL = $(DSB_HOOKS)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(DSB_HOOKS)/place_repair.tcl

# clock tree: port delays follow the built tree, so the constraints are read
# again before timing repair. The hold margin comes on top of the 8 ps hold
# uncertainty of the constraints; the routed repair keeps the same margin.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DSB_HOOKS)/cts_pre.tcl
export POST_CTS_TCL = $(DSB_HOOKS)/cts_post.tcl
export HOLD_SLACK_MARGIN = 5

# The skew bound leaves 30 ps of the 80 ps limit to routing. The slew aim at
# the slow corner keeps clock pins under 60 ps at the typical one. SLVT
# buffers from BUFx4 up: a BUFx2 leaf fed a reorder row gate with a 129 ps
# slew. The tree builder copies no gate: the divider gates carry the generated
# clocks, and each clk_core data gate is copied by script into groups of at
# most DSB_GATE_SINKS registers (gate_copies.tcl).
DSB_MAX_SKEW ?= 50
DSB_CLOCK_BUFFERS = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export DSB_GATE_SINKS = 32
export CTS_ARGS = -max_skew $(DSB_MAX_SKEW) -max_slew 70 -no_gate_clones -buf_list {$(DSB_CLOCK_BUFFERS)}

# routing: signals on M2 to M7, clock trunks on M5 to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(DSB_HOOKS)/routing_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(DSB_ROOT)/tools/route_repair.tcl

# reports: the stages' own metrics are left out; each hook reports what it changed
export SKIP_REPORT_METRICS = 1

# final report: static IR is left to sign-off, which feeds the grid at its M8 pins
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
