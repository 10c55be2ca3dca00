# ===========================================================================
# model.mk  Build and run the protocol models
# ===========================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/murphi
MODEL_NAMES   := lane_link deskew_pipe
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16

# The message model is explored to a depth of 50 rules, because its full
# space does not fit in five minutes. A bounded run stops at states that
# still have successors, so deadlock detection is off there.
RUMUR_FLAGS_lane_link   := --bound 50 --deadlock-detection off
RUMUR_FLAGS_deskew_pipe :=

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m $(MODEL_DIR)/model.mk
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run past the limit, or one without the closing line, fails.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.run
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; grep -A2 "^State Space" $(MODEL_BUILD)/$*.log | tail -n 1; \
	  test $$status -eq 0 && grep -q "No error found" $(MODEL_BUILD)/$*.log \
	  || { echo "model $* failed (status $$status), see $(MODEL_BUILD)/$*.log"; exit 1; }
