# Hand-off views of the final layout and the package around them
#   views    laypnr, one session for each corner and mode, by flow/scripts/write_views.tcl
#            with tools/views_timer.tcl
#   handoff  the views, the GDS, top-level constraints (sta), pin order and manifest

DSB_HANDOFF ?= $(BUILD)/handoff
DSB_RUN ?= $(notdir $(abspath $(DSB_WORK)))
HANDOFF_WORK := $(DSB_HANDOFF)-work
DSB_TYPICAL_LIBS := $(call cell_libs,TT,LVT SLVT RVT) $(MACRO_LIBS)
VIEW_LIBS_ss := $(DSB_SLOW_LIBS)
VIEW_LIBS_tt := $(DSB_TYPICAL_LIBS)
VIEW_LIBS_ff := $(DSB_FAST_LIBS)
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

# One session a corner and mode. The functional run of each corner extracts the
# wires and writes that corner's SPEF, which the shift run reads back; the
# first run also writes the LEF and both netlists. SIGNOFF_MODE takes the
# branch of constraints/func.sdc that holds test_mode and scan_en at 0, as the
# functional mode is signed off.
define view_session
cd $(DSB_WORK) && $(if $(filter func,$(1)),SIGNOFF_MODE=func) DSB_VIEW_MODE=$(1) DSB_VIEW_CORNER=$(2) \
  DSB_VIEW_LIBS="$(VIEW_LIBS_$(2))" DSB_VIEW_SHAPES=$(if $(filter func_ss,$(1)_$(2)),1,0) \
  DSB_VIEW_SDC=$(abspath $(HANDOFF_WORK))/$(1)_model.sdc DSB_VIEWS=$(abspath $(DSB_HANDOFF)) \
  DSB_VIEW_LAYOUT=$(ORFS_RESULTS)/6_final.odb DSB_VIEW_TIMER=$(CURDIR)/tools/views_timer.tcl \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  $(LAYOUT_TOOL) -threads $(DSB_THREADS) -exit $(CURDIR)/flow/scripts/write_views.tcl \
  > $(abspath $(HANDOFF_WORK))/views_$(1)_$(2).log 2>&1 \
  || { tail -20 $(abspath $(HANDOFF_WORK))/views_$(1)_$(2).log; exit 1; }

endef

VIEW_FILES := dsb.lef dsb.v dsb_lvs.v $(foreach corner,$(VIEW_CORNERS),dsb_$(corner).spef \
  $(foreach mode,$(VIEW_MODES),dsb_$(mode)_$(corner).lib))

# The models are written from each mode's constraints less set_driving_cell,
# which would count the port drivers into every arc, and with the mode's
# constraints/MODE_views.sdc after them.
.PHONY: views
views:
	test -f $(ORFS_RESULTS)/6_final.odb || $(MAKE) final
	rm -rf $(DSB_HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(DSB_HANDOFF) $(HANDOFF_WORK)
	for mode in $(VIEW_MODES); do \
	  { grep -v '^set_driving_cell' constraints/$$mode.sdc; cat constraints/$${mode}_views.sdc; } > $(HANDOFF_WORK)/$${mode}_model.sdc; \
	  ! grep -q '^set_driving_cell' $(HANDOFF_WORK)/$${mode}_model.sdc || exit 1; done
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call view_session,$(mode),$(corner))))
	for f in $(VIEW_FILES); do \
	  test -s $(DSB_HANDOFF)/$$f || { echo "views: $$f missing"; exit 1; }; done

# Top-level constraints: the timer reads each mode's constraints on the block's
# netlist and writes them out resolved, and scripts/top_sdc.py moves them to the
# block's pins and drops what the top sets itself.
define top_sdc
TOP_SDC_LIBS="$(DSB_SLOW_LIBS)" TOP_SDC_NETLIST=$(DSB_HANDOFF)/dsb.v TOP_SDC_MODE=$(1) \
  TOP_SDC_IN=constraints/$(1).sdc TOP_SDC_OUT=$(HANDOFF_WORK)/$(1)_resolved.sdc \
  sta -no_init -exit scripts/resolve_sdc.tcl > $(HANDOFF_WORK)/resolve_$(1).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/resolve_$(1).log; exit 1; }
python3 scripts/top_sdc.py --mode $(1) --source constraints/$(1).sdc --commit $(HANDOFF_COMMIT) \
  $(HANDOFF_WORK)/$(1)_resolved.sdc $(DSB_HANDOFF)/dsb_$(1).sdc

endef

HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain),+)
HANDOFF_FILES := $(VIEW_FILES) dsb.gds dsb_func.sdc dsb_shift.sdc pin_order.txt

.PHONY: handoff
handoff:
	$(MAKE) views
	test -s $(DSB_WORK)/final.gds || $(MAKE) gds
	cp $(DSB_WORK)/final.gds $(DSB_HANDOFF)/dsb.gds
	cp $(DSB_PIN_ORDER) $(DSB_HANDOFF)/pin_order.txt
	$(foreach mode,$(VIEW_MODES),$(call top_sdc,$(mode)))
	$(MAKE) check-handoff-sdc
	python3 scripts/check_lef.py $(DSB_HANDOFF)/dsb.lef $(DSB_PIN_ORDER) $(DSB_WORK)/final.def
	python3 scripts/manifest.py --run $(DSB_RUN) --commit "$(HANDOFF_COMMIT)" $(DSB_HANDOFF) \
	  --expect $(HANDOFF_FILES) > $(HANDOFF_WORK)/manifest.txt
	mv $(HANDOFF_WORK)/manifest.txt $(DSB_HANDOFF)/manifest.txt
