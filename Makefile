# Fleabane-TLB build: simulation, models, flow and sign-off for both levels.

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
-include model/model.mk
-include flow/tlb_bank/tlb_bank.mk
-include flow/fleabane_tlb/fleabane_tlb.mk
-include tools/checks.mk
-include scripts/measure.mk
-include scripts/flow_gate.mk
-include scripts/handoff.mk

LEVELS := tlb_bank fleabane_tlb
SIGNOFF_JOBS ?= 8
# Flags for the whole sign-off runs of make signoff: a release is made with SIGNOFF_FLAGS=--release,
# so that the same runs apply the release bars.
SIGNOFF_FLAGS ?=

help:
	@echo "make bench          testbench on the RTL at both levels"
	@echo "make model          protocol models"
	@echo "make bank-place     partition to placement"
	@echo "make top-place      top to placement"
	@echo "make check-floorplan"
	@echo "make ci             what CI runs"
	@echo "make signoff        both levels to GDS, the sign-off command and own measurements"

# DOCUMENTS
docs:
	mkdir -p build/docs
	for file in README.rst doc/*.rst; do \
	  python3 -m docutils --halt=warning --report=warning "$$file" build/docs/$$(basename "$$file" .rst).html || exit 1; \
	done

# FUNCTION
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$$level.function || exit 1; \
	done

# EARLY SIGN-OFF ON THE PLACED DESIGNS
early: bank-place bank-abstract top-place
	signoff run signoff/tlb_bank.toml -j $(SIGNOFF_JOBS) --early build/tlb_bank/3_place.def --out build/signoff/tlb_bank.early
	signoff run signoff/fleabane_tlb.toml -j $(SIGNOFF_JOBS) --early build/fleabane_tlb/3_place.def --out build/signoff/fleabane_tlb.early

# CI
# The flow runs at full size through detailed routing at both levels, and the gate then holds every level's last reports to the pending list. The hand-off
# views are built and checked from the same databases, and their own checks are given bad inputs.
# The function checks read no layout, so they run beside the layout steps, which run one after
# another; the function's output is kept in a log and printed when it ends.
CI_LAYOUT := docs bank-final top-final early check-floorplan check-floorplan-selftest checks \
	cell-classes-selftest \
	checks-selftest flow-gate flow-gate-selftest handoff handoff-selftest

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-function:
	mkdir -p build
	$(MAKE) --no-print-directory function > build/ci_function.log 2>&1 || { cat build/ci_function.log; exit 1; }
	cat build/ci_function.log

ci-layout:
	$(MAKE) --no-print-directory -j1 $(CI_LAYOUT)

# SIGN-OFF
# Both levels are built to GDS and judged whole, one at a time, and the project's own scripts
# measure what the command does not. Every level is judged before the target fails.
signoff: bank-final top-final
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory checks flat-timing clock-table check-targets || status=1; \
	exit $$status

.PHONY: help docs bench function early ci ci-function ci-layout signoff
