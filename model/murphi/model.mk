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

# Both models run to their full state space with deadlock detection on. The
# message model also checks its liveness property, and unpacked states keep
# that within the limit.
RUMUR_FLAGS_lane_link   := --pack-state off
RUMUR_FLAGS_deskew_pipe :=

.PHONY: model model-rumur $(MODEL_NAMES:%=model-%)

# The run checks the generated C for a depth bound, so it is kept
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

model: $(MODEL_NAMES:%=model-%)

model-rumur:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m $(MODEL_DIR)/model.mk | model-rumur
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run past the limit, a depth bound or a missing closing line fails.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.run | model-rumur
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; grep -A2 "^State Space" $(MODEL_BUILD)/$*.log | tail -n 1; \
	  test $$status -eq 0 && grep -q "No error found" $(MODEL_BUILD)/$*.log \
	  && grep -qx "#define BOUND 0" $(MODEL_BUILD)/$*.c \
	  || { echo "model $* failed (status $$status), see $(MODEL_BUILD)/$*.log"; exit 1; }

# ---------------------------------------------------------------------------
# Bad inputs: mutated copies of the message model
# ---------------------------------------------------------------------------

# Each copy must end in a counterexample of its own kind: the read side
# reset before every acknowledgment in an error, a core that never aligns in
# a liveness failure, and a lane clock that never restarts in a deadlock. A
# clean pass, a time-out or a build failure fails the target.
MODEL_CASES         := early_clear no_align clock_stuck
MODEL_EXPECT_early_clear := error trace
MODEL_EXPECT_no_align    := liveness property .* violated
MODEL_EXPECT_clock_stuck := ^.deadlock$$
MODEL_CASE_DIR      := $(MODEL_BUILD)/case

.PHONY: model-case $(MODEL_CASES:%=model-case-%)

model-case: $(MODEL_CASES:%=model-case-%)

$(MODEL_CASES:%=model-case-%): model-case-%: model-rumur
	mkdir -p $(MODEL_CASE_DIR)
	sed -f tests/cases/lane_link_$*.sed $(MODEL_DIR)/lane_link.m > $(MODEL_CASE_DIR)/$*.m
	! cmp -s $(MODEL_DIR)/lane_link.m $(MODEL_CASE_DIR)/$*.m
	$(RUMUR) --threads $(MODEL_THREADS) $(RUMUR_FLAGS_lane_link) \
	  --output $(MODEL_CASE_DIR)/$*.c $(MODEL_CASE_DIR)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_CASE_DIR)/$*.run $(MODEL_CASE_DIR)/$*.c -lpthread
	timeout $(MODEL_LIMIT) ./$(MODEL_CASE_DIR)/$*.run > $(MODEL_CASE_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  if test $$status -ne 0 -a $$status -ne 124 && grep -q "error(s) found" $(MODEL_CASE_DIR)/$*.log \
	     && grep -q "$(MODEL_EXPECT_$*)" $(MODEL_CASE_DIR)/$*.log; then \
	    grep -m1 -A2 "error trace for the error" $(MODEL_CASE_DIR)/$*.log | tail -n 1; \
	    grep -m1 "liveness property" $(MODEL_CASE_DIR)/$*.log || true; \
	    echo "mutated message model $* fails as it must"; \
	  else \
	    echo "mutated message model $* gave no counterexample of its kind (status $$status)"; exit 1; \
	  fi
