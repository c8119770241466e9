# FLOW GATE
# The gate reads the reports of the latest stage that each level's flow has saved, and builds nothing.
# A miss that may land stands in signoff/pending under the key LEVEL_flow_CHECK, where CHECK is one of
# setup, hold, unconstrained_endpoints, unmatched_constraints, illegal_macros, unconnected_supplies,
# open_supply_nets, unrouted_nets and drc. Unrouted nets and DRC are judged on routed stages only.
FLOW_GATE := tclsh scripts/flow_gate.tcl
FLOW_GATE_BUILD := build/flow_gate
FLOW_GATE_LEVELS := tlb_bank fleabane_tlb

# Both levels are judged before the target fails.
flow-gate:
	mkdir -p $(FLOW_GATE_BUILD)
	status=0; \
	for level in $(FLOW_GATE_LEVELS); do \
		$(FLOW_GATE) -level $$level -dir build/$$level -pending signoff/pending > $(FLOW_GATE_BUILD)/$$level.log 2>&1 || status=1; \
		cat $(FLOW_GATE_BUILD)/$$level.log; \
	done; \
	exit $$status

# SELFTEST
# Each case is the clean routed set with the case's own files laid over it. The clean set and a
# listed miss must pass, and every bad case must fail on its own line.
FLOW_GATE_CASES := tests/cases/flow_gate
FLOW_GATE_SELFTEST := $(FLOW_GATE_BUILD)/selftest

define flow_gate_case
	rm -rf $(FLOW_GATE_SELFTEST)/$(1)
	mkdir -p $(FLOW_GATE_SELFTEST)/$(1)
	cp $(FLOW_GATE_CASES)/routed/* $(FLOW_GATE_SELFTEST)/$(1)/
	$(if $(filter-out routed,$(1)),cp $(FLOW_GATE_CASES)/$(1)/* $(FLOW_GATE_SELFTEST)/$(1)/)
	scripts/run_check.sh $(2) $(FLOW_GATE_SELFTEST)/$(1).log '$(3)' $(FLOW_GATE) -level tlb_bank -stage final \
		-dir $(FLOW_GATE_SELFTEST)/$(1) -pending $(FLOW_GATE_SELFTEST)/$(1)/pending
endef

flow-gate-selftest:
	$(call flow_gate_case,routed,pass,^flow gate tlb_bank at final: 9 passed. 0 open. 0 failed$$)
	$(call flow_gate_case,listed_slack,pass,^OPEN  tlb_bank setup: worst -12.5 ps)
	$(call flow_gate_case,negative_slack,fail,^FAIL  tlb_bank setup: worst -12.5 ps)
	$(call flow_gate_case,drc_violation,fail,^FAIL  tlb_bank router DRC: 1 in final_drc.rpt)
	$(call flow_gate_case,missing_section,fail,^FAIL  tlb_bank report final_shift_ff.rpt: no .worst slack min. line)
	$(call flow_gate_case,stale_row,fail,^FAIL  pending tlb_bank_flow_hold: nothing fails under this row)

.PHONY: flow-gate flow-gate-selftest
