MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

MODELS := tlb_messages

# FAULTS AND THE FAILURE EACH MUST GIVE
tlb_messages.LARGE_CLEAR := lookup hit a removed entry
tlb_messages.BORN_STALE := fill of a stale walk installed
tlb_messages.STALE_MERGE := miss merged into a stale walk
tlb_messages.SINGLE_COMPLETION := every status-1 miss gets exactly one completion
tlb_messages.EARLY_FREE := walk ID held twice
tlb_messages.DRAIN_WALKS := deadlock
tlb_messages.EARLY_COMPLETION := second walk for a translation already filled
tlb_messages.STATUS_AT_ISSUE := filled completion of a walk older than an acknowledge

MODEL_FAULTS := $(addprefix tlb_messages.,LARGE_CLEAR BORN_STALE STALE_MERGE \
  SINGLE_COMPLETION EARLY_FREE DRAIN_WALKS EARLY_COMPLETION STATUS_AT_ISSUE)

model: $(addprefix model-run-,$(MODELS)) $(addprefix model-fault-,$(MODEL_FAULTS))

# MODELS AS WRITTEN
model-run-%: $(MODEL_BUILD)/%
	@echo "model $*"
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; tail -n 3 $(MODEL_BUILD)/$*.log; \
	  test $$status -eq 0 || { echo "model $* failed or ran past $(MODEL_SECONDS) s"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	! grep -q '^[[:space:]]*0 states' $(MODEL_BUILD)/$*.log

$(MODELS:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

# BROKEN COPIES, EACH EXPECTED TO FAIL
model-fault-%: $(MODEL_BUILD)/%.c
	@echo "fault $* must fail with: $($*)"
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $< -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; test $$status -eq 1 || { echo "fault $* gave exit $$status"; exit 1; }
	grep -q '$($*)' $(MODEL_BUILD)/$*.log || { echo "fault $* failed for another reason"; exit 1; }

define fault_copy
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  FAULT_$*:\) false;/\1 true;/' $< > $@
	grep -q '^  FAULT_$*: true;' $@ || { rm -f $@; echo "no fault $* in $<"; exit 1; }
endef

$(MODEL_BUILD)/tlb_messages.%.m: model/tlb_messages.m
	$(fault_copy)

$(MODEL_BUILD)/tlb_bank_pipeline.%.m: model/tlb_bank_pipeline.m
	$(fault_copy)

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

.PHONY: model
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%) $(MODELS:%=$(MODEL_BUILD)/%.c) \
  $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.m) $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.c)
