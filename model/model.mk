MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# MODELS, AND COPIES WITH ONE CONSTANT SET TRUE
MODELS := tlb_messages tlb_bank_pipeline
MODEL_OPTIONS := tlb_bank_pipeline.LATE_WRITE

# FAULTS AND THE FAILURE EACH MUST GIVE
tlb_messages.FAULT_LARGE_CLEAR := lookup hit a removed entry
tlb_messages.FAULT_BORN_STALE := fill of a stale walk installed
tlb_messages.FAULT_CHECK_AT_HANDSHAKE := fill of a stale walk installed
tlb_messages.FAULT_STALE_MERGE := miss merged into a stale walk
tlb_messages.FAULT_SINGLE_COMPLETION := every status-1 miss gets exactly one completion
tlb_messages.FAULT_EARLY_FREE := walk ID held twice
tlb_messages.FAULT_DRAIN_WALKS := deadlock
tlb_messages.FAULT_EARLY_COMPLETION := second walk for a translation already filled
tlb_messages.FAULT_STATUS_AT_SEND := completion status differs from what its fill did
tlb_messages.FAULT_NO_DRAIN := lookup hit an entry of another context
tlb_messages.FAULT_EARLY_ACK := fault removal keyed by another VPID
tlb_messages.FAULT_REMOVE_NOTHING := lookup used a translation removed by a fault
tlb_messages.FAULT_REMOVE_PAGE := lookup used a translation removed by a fault
tlb_messages.FAULT_REMOVE_LARGE_VPID := lookup used a translation removed by a fault
tlb_messages.FAULT_REMOVE_EVERY_VPID := fault removal cleared an entry that must stay
tlb_messages.FAULT_REMOVE_PHYSICAL_ENTRIES := fault removal cleared an entry that must stay
tlb_messages.FAULT_REMOVE_AT_COMPLETION := fault removal cleared an entry that must stay
tlb_messages.FAULT_REMOVE_PHYSICAL := fault removal cleared an entry that must stay
tlb_messages.FAULT_REMOVE_STALE := fault removal cleared an entry that must stay
tlb_bank_pipeline.FAULT_SNAPSHOT_BYPASS := lookup result differs from the set at its P0 edge
tlb_bank_pipeline.FAULT_SWEEP_EARLY := fill issued before the command survived its sweep
tlb_bank_pipeline.FAULT_CONFIG_EARLY := fill into a disabled way
tlb_bank_pipeline.FAULT_UNMASKED_VICTIM := fill into a disabled way
tlb_bank_pipeline.FAULT_WRITE_SLOT := SRAM written and read in the same slot
tlb_bank_pipeline.FAULT_TWO_FILLS := a valid way holds the tag last filled into it
tlb_bank_pipeline.FAULT_CONFIG_KEEPS_VALID := no valid entry in a disabled way
tlb_bank_pipeline.FAULT_NO_DUPLICATE := no tag held twice in the set

MODEL_FAULTS := $(sort $(filter tlb_messages.FAULT_% tlb_bank_pipeline.FAULT_%,$(.VARIABLES)))

model: $(addprefix model-run-,$(MODELS) $(MODEL_OPTIONS)) $(addprefix model-fault-,$(MODEL_FAULTS))

# RUNS THAT MUST PASS
model-run-%: $(MODEL_BUILD)/%
	@echo "model $*"
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; tail -n 3 $(MODEL_BUILD)/$*.log; \
	  test $$status -eq 0 || { echo "model $* failed or ran past $(MODEL_SECONDS) s"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	! grep -q '^[[:space:]]*0 states' $(MODEL_BUILD)/$*.log

# RUNS THAT MUST FAIL, EACH ON ITS OWN CHECK
# One thread keeps the search order, and so the first failure, the same in
# every run.
model-fault-%: $(MODEL_BUILD)/%
	@echo "fault $* must fail with: $($*)"
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; test $$status -eq 1 || { echo "fault $* gave exit $$status"; exit 1; }
	grep -q '$($*)' $(MODEL_BUILD)/$*.log || { echo "fault $* failed for another reason"; exit 1; }

# BUILD
$(addprefix $(MODEL_BUILD)/,$(MODELS) $(MODEL_OPTIONS) $(MODEL_FAULTS)): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.c: $(call sources,model/%.m)
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ model/$*.m

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) $(if $(findstring .FAULT_,$*),--threads 1) --output $@ $<

# $(1) model source.
define model_copy
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  $*:\) false;/\1 true;/' $(1) > $@
	grep -q '^  $*: true;' $@ || { rm -f $@; echo "no constant $* in $(1)"; exit 1; }
endef

$(MODEL_BUILD)/tlb_messages.%.m: $(call sources,model/tlb_messages.m)
	$(call model_copy,model/tlb_messages.m)

$(MODEL_BUILD)/tlb_bank_pipeline.%.m: $(call sources,model/tlb_bank_pipeline.m)
	$(call model_copy,model/tlb_bank_pipeline.m)

.PHONY: model
.SECONDARY: $(foreach name,$(MODELS) $(MODEL_OPTIONS) $(MODEL_FAULTS),$(MODEL_BUILD)/$(name) $(MODEL_BUILD)/$(name).c) \
  $(foreach name,$(MODEL_OPTIONS) $(MODEL_FAULTS),$(MODEL_BUILD)/$(name).m)
