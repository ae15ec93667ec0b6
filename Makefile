# DSB block build

SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/dsb.toml

.PHONY: all test ci setup bench mutants docs clean

all: place

# Debian packages beyond the machine's tools
setup:
	@python3 -c 'import docutils' 2>/dev/null || { apt-get update -qq && apt-get install -y -qq python3-docutils; }
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# sign-off groups on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-mutants

docs:
	@for f in doc/*.rst tb/README.rst tools/README.rst model/murphi/README.rst; do \
	  python3 -m docutils --halt=warning $$f /dev/null || exit 1; done

# what CI runs on every landing
test: ci

ci:
	$(MAKE) docs
	$(MAKE) mutants
	$(MAKE) place
	$(MAKE) eq
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-reset-x
	$(MAKE) check-clocks
	$(MAKE) check-scan
	$(MAKE) check-vt

include tools/flow.mk
include tools/handoff.mk
include tools/checks.mk
include scripts/checks.mk
include model/murphi/model.mk

# Every result from the sources to GDS and the hand-off package, then the whole
# sign-off and the project's own checks on the final layout. The whole sign-off
# takes a make slot of its own for its full length (its timing audits run one
# after the other), while the own checks share a second slot. Each verdict goes
# to $(BUILD)/verdicts.txt; the target fails if any of them does, or if a
# verdict is missing. Outside CI: about five to six hours on 8 threads.
SIGNOFF_CHECKS := signoff-run check-floorplan check-scan check-reset-x check-clocks check-vt check-clock-tree \
  check-model check-model-fault
SIGNOFF_SLOTS ?= 2

.PHONY: signoff
signoff:
	$(MAKE) gds DSB_THREADS=8
	$(MAKE) handoff
	rm -f $(BUILD)/verdicts.txt
	$(MAKE) -j $(SIGNOFF_SLOTS) $(addprefix verdict-,$(SIGNOFF_CHECKS))
	test $$(grep -c ': pass ' $(BUILD)/verdicts.txt) -eq $(words $(SIGNOFF_CHECKS))

# one check with its verdict; never fails itself, so that the others still run
verdict-%:
	if $(MAKE) $* > $(BUILD)/$*.log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	  echo "$*: $$verdict ($(BUILD)/$*.log)" | tee -a $(BUILD)/verdicts.txt

clean:
	rm -rf $(BUILD)/dsb $(BUILD)/signoff-bench $(BUILD)/signoff-mutants $(DSB_HANDOFF) $(HANDOFF_WORK)
