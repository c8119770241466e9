# Fleabane-TLB build: simulation, models, flow and sign-off for both levels.

.DEFAULT_GOAL := help

include tools/tools.mk
-include model/model.mk
-include flow/tlb_bank/tlb_bank.mk
-include flow/fleabane_tlb/fleabane_tlb.mk

help:
	@echo "targets: bench model bank-place top-place check-floorplan ci signoff"

.PHONY: help
