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

# Timing models of the hand-off against flat timing of the routed block. Each
# corner and mode is a log of its own, which the summary judges, so
# 'make -j2 check-model' times two runs at once. Every figure is compared at
# two conditions of input transition (ps) and output load (fF): the ideal
# transition with the budgets' load, and one inside the models' tables.
MODEL_CHECK_WORK ?= $(HANDOFF_WORK)/model_check
MODEL_CHECK_RUNS ?= func_ss func_ff shift_ss shift_ff
MODEL_CHECK_CONDITIONS ?= 0:4 40:20

# A model error may take a quarter of the uncertainty that covers the check it
# feeds: 7 ps of clk_core's 28.2 ps for setup and the latest clock to output,
# 2 ps of the 8 ps for hold and the earliest clock to output.
MODEL_SETUP_TOLERANCE ?= 7.0
MODEL_HOLD_TOLERANCE ?= 2.0
# the ring inputs that constraints/shift_views.sdc leaves out of the shift models
MODEL_UNTIMED_shift := ring_in_
MODEL_CHECK_LOGS := $(foreach run,$(MODEL_CHECK_RUNS),$(MODEL_CHECK_WORK)/$(run).log)

.PHONY: check-model check-model-force
.SECONDARY: $(foreach run,$(MODEL_CHECK_RUNS),$(MODEL_CHECK_WORK)/flat_$(run).txt $(MODEL_CHECK_WORK)/model_$(run).txt)
check-model: $(MODEL_CHECK_LOGS)
	@cat $^; failed=0; for log in $^; do \
	  grep -q '^MODEL CHECK PASS' $$log || { echo "failed: $$log"; failed=1; }; done; \
	exit $$failed

$(MODEL_CHECK_WORK)/wrapper.v: $(DSB_HANDOFF)/dsb.v
	mkdir -p $(dir $@)
	python3 scripts/check_model.py wrapper $< $@

# run func_ss: mode func at corner ss
model_mode = $(word 1,$(subst _, ,$(1)))
model_corner = $(word 2,$(subst _, ,$(1)))

$(MODEL_CHECK_WORK)/flat_%.txt: check-model-force
	mkdir -p $(dir $@)
	$(if $(filter func,$(call model_mode,$*)),SIGNOFF_MODE=func,CHECK_FREE="scan_en test_mode") CHECK_SIDE=flat \
	  CHECK_LIBS="$(VIEW_LIBS_$(call model_corner,$*))" CHECK_NETLIST=$(DSB_HANDOFF)/dsb.v \
	  CHECK_SPEF=$(DSB_HANDOFF)/dsb_$(call model_corner,$*).spef \
	  CHECK_SDC=$(HANDOFF_WORK)/$(call model_mode,$*)_model.sdc \
	  CHECK_CONDITIONS="$(MODEL_CHECK_CONDITIONS)" CHECK_OUT=$@.tmp \
	  sta -no_init -exit scripts/model_timing.tcl > $(MODEL_CHECK_WORK)/flat_$*.log 2>&1
	mv $@.tmp $@

MODEL_LIB ?= $(DSB_HANDOFF)/dsb_$(call model_mode,$*)_$(call model_corner,$*).lib

$(MODEL_CHECK_WORK)/model_%.txt: $(MODEL_CHECK_WORK)/flat_%.txt $(MODEL_CHECK_WORK)/wrapper.v
	CHECK_SIDE=model CHECK_MODEL=$(MODEL_LIB) CHECK_WRAPPER=$(MODEL_CHECK_WORK)/wrapper.v \
	  CHECK_TOP_SDC=$(DSB_HANDOFF)/dsb_$(call model_mode,$*).sdc CHECK_CLOCKS=$< \
	  CHECK_CONDITIONS="$(MODEL_CHECK_CONDITIONS)" CHECK_OUT=$@.tmp \
	  sta -no_init -exit scripts/model_timing.tcl > $(MODEL_CHECK_WORK)/model_$*.log 2>&1
	mv $@.tmp $@

$(MODEL_CHECK_WORK)/%.log: $(MODEL_CHECK_WORK)/wrapper.v check-model-force
	rm -f $(MODEL_CHECK_WORK)/flat_$*.txt $(MODEL_CHECK_WORK)/model_$*.txt
	$(MAKE) --no-print-directory $(MODEL_CHECK_WORK)/model_$*.txt > $@ 2>&1 || true
	python3 scripts/check_model.py compare \
	  --setup-tolerance $(MODEL_SETUP_TOLERANCE) --hold-tolerance $(MODEL_HOLD_TOLERANCE) \
	  $(if $(MODEL_UNTIMED_$(call model_mode,$*)),--untimed '$(MODEL_UNTIMED_$(call model_mode,$*))') \
	  --title "$(call model_mode,$*) mode at $(call model_corner,$*), layout run $(DSB_RUN)" \
	  $(MODEL_CHECK_WORK)/flat_$*.txt $(MODEL_CHECK_WORK)/model_$*.txt >> $@ 2>&1 || true

# The hand-off constraints read on the block alone, on its netlist under a top
# and on its timing model under a top
TOP_SDC_CONTEXTS := block netlist model

.PHONY: check-handoff-sdc
check-handoff-sdc: $(MODEL_CHECK_WORK)/wrapper.v
	failed=0; for mode in $(VIEW_MODES); do for context in $(TOP_SDC_CONTEXTS); do \
	  TOP_SDC_CONTEXT=$$context TOP_SDC=$(DSB_HANDOFF)/dsb_$$mode.sdc \
	    TOP_SDC_RESOLVED=$(HANDOFF_WORK)/$${mode}_resolved.sdc TOP_SDC_WRAPPER=$(MODEL_CHECK_WORK)/wrapper.v \
	    TOP_SDC_LIBS="$(DSB_SLOW_LIBS)" TOP_SDC_NETLIST=$(DSB_HANDOFF)/dsb.v \
	    TOP_SDC_MODEL=$(DSB_HANDOFF)/dsb_$${mode}_ss.lib \
	    sta -no_init -exit scripts/check_top_sdc.tcl > $(HANDOFF_WORK)/top_sdc_$${mode}_$$context.log 2>&1; \
	  grep '^top sdc\|^TOP SDC' $(HANDOFF_WORK)/top_sdc_$${mode}_$$context.log \
	    || { echo "TOP SDC FAIL: $$mode $$context, see $(HANDOFF_WORK)/top_sdc_$${mode}_$$context.log"; }; \
	  grep -q '^TOP SDC PASS' $(HANDOFF_WORK)/top_sdc_$${mode}_$$context.log || failed=1; \
	done; done; exit $$failed

# The model check on a wrong model: a copy of the SS functional model whose
# hold at lnk2_cpl_valid is 3 ps higher. The check must fail on exactly that
# arc, once for each condition, against the flat figures of 'check-model'.
MODEL_FAULT_WORK := $(MODEL_CHECK_WORK)/fault

.PHONY: check-model-fault
check-model-fault: $(MODEL_CHECK_WORK)/wrapper.v
	test -s $(MODEL_CHECK_WORK)/flat_func_ss.txt || $(MAKE) $(MODEL_CHECK_WORK)/flat_func_ss.txt
	mkdir -p $(MODEL_FAULT_WORK)
	python3 tests/model_fault.py --pin lnk2_cpl_valid --timing-type hold_rising --shift 3 \
	  $(DSB_HANDOFF)/dsb_func_ss.lib $(MODEL_FAULT_WORK)/dsb_func_ss.lib
	CHECK_SIDE=model CHECK_MODEL=$(MODEL_FAULT_WORK)/dsb_func_ss.lib CHECK_WRAPPER=$(MODEL_CHECK_WORK)/wrapper.v \
	  CHECK_TOP_SDC=$(DSB_HANDOFF)/dsb_func.sdc CHECK_CLOCKS=$(MODEL_CHECK_WORK)/flat_func_ss.txt \
	  CHECK_CONDITIONS="$(MODEL_CHECK_CONDITIONS)" CHECK_OUT=$(MODEL_FAULT_WORK)/model_func_ss.txt \
	  sta -no_init -exit scripts/model_timing.tcl > $(MODEL_FAULT_WORK)/model_func_ss.log 2>&1
	! python3 scripts/check_model.py compare \
	  --setup-tolerance $(MODEL_SETUP_TOLERANCE) --hold-tolerance $(MODEL_HOLD_TOLERANCE) \
	  --title "func mode at ss with a wrong model" \
	  $(MODEL_CHECK_WORK)/flat_func_ss.txt $(MODEL_FAULT_WORK)/model_func_ss.txt > $(MODEL_FAULT_WORK)/compare.log
	cat $(MODEL_FAULT_WORK)/compare.log
	test "$$(grep -c '^miss: lnk2_cpl_valid: hold' $(MODEL_FAULT_WORK)/compare.log)" -eq 2
	test "$$(grep -c '^miss:' $(MODEL_FAULT_WORK)/compare.log)" -eq 2
