# Fleabane-TLB build: simulation, models, flow and sign-off for both levels.

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
-include model/model.mk
-include flow/tlb_bank/tlb_bank.mk
-include flow/fleabane_tlb/fleabane_tlb.mk
-include tools/checks.mk
-include scripts/measure.mk

LEVELS := tlb_bank fleabane_tlb
SIGNOFF_JOBS ?= 8

help:
	@echo "make bench          testbench on the RTL at both levels"
	@echo "make model          protocol models"
	@echo "make bank-place     partition to placement"
	@echo "make top-place      top to placement"
	@echo "make check-floorplan"
	@echo "make ci             what CI runs"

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
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/$$level.function || exit 1; \
	done

# EARLY SIGN-OFF ON THE PLACED DESIGNS
early: bank-place bank-abstract top-place
	signoff run signoff/tlb_bank.toml -j $(SIGNOFF_JOBS) --early build/tlb_bank/3_place.def --out build/signoff/tlb_bank.early
	signoff run signoff/fleabane_tlb.toml -j $(SIGNOFF_JOBS) --early build/fleabane_tlb/3_place.def --out build/signoff/fleabane_tlb.early

# CI
ci: docs function early check-floorplan check-floorplan-selftest checks checks-selftest

.PHONY: help docs bench function early ci
