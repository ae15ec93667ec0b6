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
	@for f in doc/*.rst tools/README.rst model/murphi/README.rst; do \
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
include tools/checks.mk
include scripts/checks.mk
include model/murphi/model.mk

clean:
	rm -rf $(BUILD)/dsb $(BUILD)/signoff-bench $(BUILD)/signoff-mutants
