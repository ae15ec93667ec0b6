# Project checks beyond sign-off: cell models, Vt share, utilization, clock tree

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
CHECKS_WORK ?= $(BUILD)/checks
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LIBS = $(foreach vt,LVT SLVT RVT,$(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

# Gate-level models from Liberty, less the kit cells that tb/asap7_cells.sv
# models by hand (Liberty leaves the clock gate's function out).
OWN_CELLS = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/asap7_cells.sv)
CELL_MODELS ?= $(CHECKS_WORK)/cells/asap7_liberty.v

$(CELL_MODELS): tb/asap7_cells.sv
	$(if $(CHECK_CELL_LIBS),,$(error no ASAP7 Liberty under $(CHECK_PLATFORM)))
	mkdir -p $(dir $@)
	yosys -q -p "$(foreach lib,$(CHECK_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  delete $(OWN_CELLS); write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# The latest layout of the flow: routed if there is one, else placed
DSB_WORK ?= $(BUILD)/dsb
CHECK_LAYOUT ?= $(firstword $(wildcard $(DSB_WORK)/final.def) $(DSB_WORK)/placed.def)

# SLVT share and utilization
.PHONY: check-vt
check-vt:
	mkdir -p $(CHECKS_WORK)/vt
	set -o pipefail; CHECK_DEF=$(CHECK_LAYOUT) openroad -exit -no_init scripts/vt_share.tcl 2>&1 \
	  | tee $(CHECKS_WORK)/vt/vt_share.log

# Insertion delay and skew at every corner and mode. Each run writes its log
# and the summary judges them all, so 'make -j3 check-clock-tree' runs three at once.
CLOCK_TREE_DEF ?= $(firstword $(wildcard $(DSB_WORK)/final.def) $(CHECKS_WORK)/cts/cts.def)
CLOCK_TREE_SPEF ?= $(wildcard $(DSB_WORK)/final.spef)
CLOCK_TREE_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(CHECKS_WORK)/clock_tree/$(mode)_$(corner).log))

.PHONY: check-clock-tree check-clock-tree-force
check-clock-tree: $(CLOCK_TREE_RUNS)
	@grep -h -A40 '^Clock tree' $^ | grep -v '^\[' ; \
	failed=0; for log in $^; do grep -q '^CLOCK TREE PASS' $$log || { echo "failed: $$log"; failed=1; }; done; \
	exit $$failed

$(CHECKS_WORK)/clock_tree/%.log: $(CLOCK_TREE_DEF) check-clock-tree-force
	mkdir -p $(CHECKS_WORK)/clock_tree/$*
	CHECK_DEF=$(CLOCK_TREE_DEF) CHECK_SPEF=$(CLOCK_TREE_SPEF) CHECK_WORK=$(CHECKS_WORK)/clock_tree/$* \
	  CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	  openroad -exit -no_init scripts/clock_tree.tcl > $@ 2>&1 || true
