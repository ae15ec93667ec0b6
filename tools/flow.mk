# Synthesis, layout through placement, equivalence and pictures for DSB
#   synthesis   gatesyn, by tools/synth.tcl
#   layout      OpenROAD-flow-scripts with laypnr as OPENROAD_EXE and flow/config.mk
#   equivalence eqcheck, by tools/eqcheck/
#   pictures    openroad

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
DSB_FILES ?= rtl/files.f
DSB_WORK ?= $(BUILD)/dsb
DSB_THREADS ?= 4
DSB_PIN_ORDER ?= flow/pin_order.txt
LAYOUT_TOOL ?= /usr/local/bin/laypnr

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram7_256x256 fakeram7_64x28 fakeram7_256x34 fakeram7_256x32

# Slow-corner libraries: LVT and SLVT for mapping, RVT for the cells that the
# clock wrappers instantiate, and the macros last.
cell_libs = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
DSB_SLOW_LIBS := $(call cell_libs,SS,LVT SLVT RVT) $(MACRO_LIBS)
DSB_FAST_LIBS := $(call cell_libs,FF,LVT SLVT RVT) $(MACRO_LIBS)
DSB_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

# The platform's list, plus DFFHQx4 and DFFLQx4, which have no scan twin, and
# every RVT cell, which only the clock wrappers may use.
DSB_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* *_ASAP7_75t_R

# Fill cells of every threshold voltage in use, without decaps, whose M1
# shapes placed after routing can break spacing to the wires. The platform
# appends its own list to FILL_CELLS, so the flow gets this one on its command line.
DSB_FILL_CELLS := $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

export DSB_THREADS DSB_SLOW_LIBS DSB_FAST_LIBS DSB_LEFS DSB_DONT_USE
export DSB_PLATFORM_DIR := $(PLATFORM_DIR)

SYNTH_DIR := $(DSB_WORK)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dsb.v
RTL_SOURCES = $(shell grep -v '^\s*\#' $(DSB_FILES) 2>/dev/null)

# synthesis
.PHONY: synth
synth: $(SYNTH_NETLIST)

# Stages are redone when the content of their inputs changes, not their dates:
# each stamp holds a checksum of its inputs and is rewritten only when that
# changes, so that a fresh checkout beside an existing build folder reuses it.
define content_stamp
	mkdir -p $(dir $@)
	cat $(1) | sha256sum > $@.tmp
	if cmp -s $@.tmp $@; then rm -f $@.tmp; else mv $@.tmp $@; fi
endef

.PHONY: stamp-always
SYNTH_INPUTS = $(DSB_FILES) $(RTL_SOURCES) constraints/func.sdc tools/synth.tcl
$(DSB_WORK)/synth_inputs.sha256: stamp-always
	$(call content_stamp,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(DSB_WORK)/synth_inputs.sha256
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)/reports
	set -o pipefail; gatesyn tools/synth.tcl $(DSB_FILES) constraints/func.sdc $(SYNTH_NETLIST).tmp \
	  $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports 2>&1 | tee $(SYNTH_DIR)/synth.log
	mv $(SYNTH_NETLIST).tmp $@

# layout, by the stock flow's stages
ORFS_WORK := $(abspath $(DSB_WORK)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/dsb/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(DSB_THREADS) \
  DSB_ROOT=$(CURDIR) DSB_WORK=$(abspath $(DSB_WORK)) \
  DONT_USE_CELLS="$(DSB_DONT_USE)" FILL_CELLS="$(DSB_FILL_CELLS)" DSB_PIN_ORDER=$(abspath $(DSB_PIN_ORDER)) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# The flow's make takes these two as current, so a new netlist starts its
# stages afresh, and the layout targets below redo the stages they reach.
$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc

LAYOUT_FILES = $(DSB_PIN_ORDER) flow/config.mk $(sort $(wildcard flow/scripts/*.tcl)) \
  tools/route_repair.tcl tools/shift_hold.tcl tools/shift_hold_find.tcl \
  tools/hold_eco.tcl
$(DSB_WORK)/layout_inputs.sha256: stamp-always
	$(call content_stamp,$(LAYOUT_FILES))

LAYOUT_INPUTS = $(ORFS_RESULTS)/1_2_yosys.v $(DSB_WORK)/layout_inputs.sha256

.PHONY: floorplan place
floorplan: $(LAYOUT_INPUTS)
	rm -f $(ORFS_RESULTS)/[2-6]_*
	$(ORFS) floorplan

place: $(DSB_WORK)/placed.def

$(DSB_WORK)/placed.def: $(LAYOUT_INPUTS)
	rm -f $(ORFS_RESULTS)/[2-6]_*
	$(ORFS) place
	cd $(DSB_WORK) && $(LAYOUT_TOOL) -exit $(CURDIR)/flow/scripts/write_placed.tcl

# Clock tree, global and detailed routing and the final layout. Each target
# starts from the saved database of the stage before and redoes the stages it
# reaches; placement runs first only where its database is missing.
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/dsb/base

.PHONY: cts grt route final gds
cts:
	test -f $(ORFS_RESULTS)/3_place.odb || $(MAKE) place
	rm -f $(ORFS_RESULTS)/[4-6]_* $(ORFS_RESULTS)/route.guide
	$(ORFS) cts

grt:
	test -f $(ORFS_RESULTS)/4_cts.odb || $(MAKE) cts
	rm -f $(ORFS_RESULTS)/[5-6]_* $(ORFS_RESULTS)/route.guide
	$(ORFS) grt

route:
	test -f $(ORFS_RESULTS)/5_1_grt.odb || $(MAKE) grt
	rm -f $(ORFS_RESULTS)/5_[2-3]_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	$(ORFS) route

final:
	test -f $(ORFS_RESULTS)/5_route.odb || $(MAKE) route
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) do-finish
	cd $(DSB_WORK) && $(LAYOUT_TOOL) -exit $(CURDIR)/flow/scripts/write_final.tcl
	cp $(ORFS_RESULTS)/6_final.spef $(DSB_WORK)/final.spef

gds:
	test -f $(ORFS_RESULTS)/6_final.odb || $(MAKE) final
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $(DSB_WORK)/final.gds

# the whole sign-off on the final layout, best run in the background
SIGNOFF_OUT ?= $(BUILD)/so-full
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=

.PHONY: signoff-run
signoff-run:
	signoff run signoff/dsb.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# equivalence of the placed netlist against the RTL
.PHONY: eq
eq: $(DSB_WORK)/placed.def
	tools/eqcheck/run.sh $(DSB_FILES) $(SYNTH_DIR)/stages $(DSB_WORK)/placed.v $(DSB_WORK)/eq

# constraints and taps on the placed layout
.PHONY: early
early: $(DSB_WORK)/placed.def
	signoff run signoff/dsb.toml --early $(DSB_WORK)/placed.def

# picture of the placed layout
DSB_PICTURE ?= runs/placed.png

.PHONY: picture final-picture
picture: $(DSB_WORK)/placed.def
	mkdir -p $(dir $(DSB_PICTURE))
	DSB_WORK=$(abspath $(DSB_WORK)) DSB_PICTURE=$(abspath $(DSB_PICTURE)) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/picture.tcl

DSB_FINAL_PICTURE ?= runs/final.png

final-picture:
	mkdir -p $(dir $(DSB_FINAL_PICTURE))
	DSB_WORK=$(abspath $(DSB_WORK)) DSB_PICTURE=$(abspath $(DSB_FINAL_PICTURE)) DSB_LAYOUT=final.def \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl

.PHONY: check-floorplan
check-floorplan: $(DSB_WORK)/placed.def
	openroad -exit -no_init scripts/check_floorplan.tcl

# pin order from the RTL's ports
flow/pin_order.txt: rtl/dsb.sv scripts/pin_order.py
	python3 scripts/pin_order.py rtl/dsb.sv > $@

# One bench run in the simulator, four-state. SIM_SEED sets the bench's own
# seed as well as the simulator's, because the bench draws its stimulus from
# +seed and not from the simulator.
SIM_FILES ?= tb/files.f
SIM_TOP ?= dsb_tb
SIM_TEST ?= workload
SIM_SEED ?=

.PHONY: sim
sim:
	poppy sim $(SIM_OPTIONS) $(SIM_MODELS) -f $(DSB_FILES) -f $(SIM_FILES) --top $(SIM_TOP) \
	  +test=$(SIM_TEST) $(if $(SIM_SEED),--seed $(SIM_SEED) +seed=$(SIM_SEED)) $(SIM_ARGS)

# setup timing of the placed layout by clock
.PHONY: timing
timing: $(DSB_WORK)/placed.def
	cd $(DSB_WORK) && DSB_SDC=$(CURDIR)/constraints/func.sdc \
	  $(LAYOUT_TOOL) -exit $(CURDIR)/flow/scripts/report_placed.tcl > placed_timing.txt 2>&1
	grep -A5 '^clock ' $(DSB_WORK)/placed_timing.txt
