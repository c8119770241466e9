# Fleabane-TLB build: simulation, models, flow and sign-off for both levels.

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk

# CONTENT STAMPS
# A stage depends on stamps of the files that it reads rather than on the files, so that it runs
# again when their content changes and not when only their dates do, as after a new clone or when a
# stage writes the same file again. A stamp holds a hash and is rewritten only when the hash changes.
STAMPS := build/stamps

# A stamp made while the makefiles are read is dated at the epoch, so that a build folder made
# before the stamps is taken as it stands.
stamp_write = old=; [ ! -e "$$stamp" ] || read -r old < "$$stamp"; if [ "$$hash" != "$$old" ]; then \
	mkdir -p "$${stamp%/*}"; echo "$$hash" > "$$stamp"; [ -n "$$old" ] || touch -d @0 "$$stamp"; fi

# Committed files, stamped as the makefiles are read. A % stands for every file that it matches. A
# missing file is named as it is, so that make reports it.
sources = $(if $(wildcard $(subst %,*,$(1))),$(shell sha256sum $(wildcard $(subst %,*,$(1))) | \
	while read -r hash file; do stamp=$(STAMPS)/$$file; $(stamp_write); done))$(foreach file,$(1),\
	$(if $(findstring %,$(file))$(wildcard $(file)),$(STAMPS)/$(file),$(file)))

# Command line $(2), kept in the file $(1) as the makefiles are read.
command = $(shell stamp=$(1); hash='$(2)'; $(stamp_write))$(1)

# Files that the flow writes. A file from before this run is stamped as the makefiles are read, and
# the rule below keeps the stamp from then on. The rule runs under make -n too, so that a dry run
# reads the stamp's date as a run would. A dry run therefore lists the stages whose inputs are known
# to have changed, but not those behind a stage whose output may come out the same.
outputs = $(foreach file,$(filter-out $(basename $(wildcard $(1:=.sha256))),$(wildcard $(1))),\
	$(shell stamp=$(file).sha256; hash=$$(sha256sum < $(file)); $(stamp_write)))$(1:=.sha256)

%.sha256: %
	+@[ ! -e $< ] || { sha256sum < $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi; }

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
# The flow runs at full size through detailed routing at both levels, and the gate then holds every
# level's last reports to the pending list. The hand-off views are built and checked from the same databases, and their own checks are given bad inputs.
# The function checks read no layout, so they run beside the layout steps, which run one after
# another; the function's output is kept in a log and printed when it ends.
CI_LAYOUT := docs bank-final top-final early check-floorplan check-floorplan-selftest checks \
	cell-classes-selftest check-targets-floorplan-selftest \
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
