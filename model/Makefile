# -----------------------------------------------------------------------------
# Makefile
# Build and run the Murphi protocol models
# -----------------------------------------------------------------------------

MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD     := $(abspath $(MODEL_DIR)../build/model)

RUMUR   := rumur
CC      := gcc
CFLAGS  := -std=c11 -O2 -mcx16
THREADS := 2

MODELS := aqm_messages aqm_pipeline
FAULTS := aqm_pipeline_retire_any_edge aqm_pipeline_grant_own_set

.PHONY: all faults clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

faults: $(FAULTS:%=$(BUILD)/%.fault)

$(BUILD):
	mkdir -p $@

# ============================================================================
# Verifiers
# ============================================================================

$(BUILD)/%.c: $(MODEL_DIR)%.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ============================================================================
# Checks
# ============================================================================

$(BUILD)/%.log: $(BUILD)/%.verifier
	$< > $@.part || { tail -n 60 $@.part; exit 1; }
	mv $@.part $@
	grep -E 'No error found|states, .* rules fired' $@

# Each fault variant undoes one fix and must fail.
$(BUILD)/aqm_pipeline_retire_any_edge.m: $(MODEL_DIR)aqm_pipeline.m | $(BUILD)
	sed 's/RETIRE_RULE : 1;/RETIRE_RULE : 0;/' $< > $@
	grep -q 'RETIRE_RULE : 0;' $@

$(BUILD)/aqm_pipeline_grant_own_set.m: $(MODEL_DIR)aqm_pipeline.m | $(BUILD)
	sed 's/GRANT_CHECKS_ALL_SETS : true;/GRANT_CHECKS_ALL_SETS : false;/' $< > $@
	grep -q 'GRANT_CHECKS_ALL_SETS : false;' $@

$(BUILD)/%.fault: $(BUILD)/%.verifier
	! $< > $(BUILD)/$*.trace
	grep -m 1 -E 'Assertion failed|invariant .* failed' $(BUILD)/$*.trace
	touch $@

clean:
	rm -f $(BUILD)/*.c $(BUILD)/*.verifier $(BUILD)/*.log $(BUILD)/*.part \
	      $(BUILD)/*.trace $(BUILD)/*.fault $(BUILD)/aqm_pipeline_*.m
