# ============================================================================
# bench.mk  Testbench copy of the 1.25 GHz grade
# ============================================================================

GRADE_BUILD ?= build/pasubio_rx_1g25
GRADE_BENCH := $(GRADE_BUILD)/bench
GRADE_PATCH ?= bench/pasubio_rx_1g25.patch

EQUAL_DIR    ?= build/bench_equal
EQUAL_PERIOD := 0.889
EQUAL_LANE   := +lane_period_ns=2.963
EQUAL_BAD    := tests/cases/bench_equal/threshold.patch

.PHONY: bench-copy bench-equal bench-equal-case

# --------------------------------------------------------------------------
# Patched copy
# --------------------------------------------------------------------------

# Remade on every call, so that it always follows tb/ and the patch. The
# patch names its file from the repository root, and the copy is flat.
bench-copy:
	rm -rf $(GRADE_BENCH)
	mkdir -p $(GRADE_BENCH)
	cp -R tb/. $(GRADE_BENCH)/
	patch -p2 -d $(GRADE_BENCH) --batch --fuzz=0 --no-backup-if-mismatch < $(GRADE_PATCH)

# Sign-off of the grade builds its bench from the copy
ifeq ($(LEVEL),pasubio_rx_1g25)
bench signoff-run ci-function: bench-copy
ci-level: bench-equal
endif

# --------------------------------------------------------------------------
# Patched bench against the locked one at the base clocks
# --------------------------------------------------------------------------

# Both benches are built as the regression builds them, side by side, and
# run on the workload at 889 ps, plainly and with +verbose, which prints
# every beat with its time. The patched bench runs each of these twice,
# without the lane period and with it at its default. Every line that the
# bench prints must match the locked bench's, and so must the finish time
# and line, whose bench folder is dropped. The verdict of a run is left to
# the comparison, and a bench that did not build leaves no log to compare.
EQUAL_LOCKED ?= $(EQUAL_DIR)/locked
EQUAL_RUNS   := "+test=workload" "+test=workload +verbose"
EQUAL_LANES  := "+test=workload $(EQUAL_LANE)" "+test=workload +verbose $(EQUAL_LANE)"

equal_regress = python3 scripts/regress.py --simulator "$(BENCH_SIM)" --models $(REGRESS_MODELS) \
                --jobs 2 --optimize=-O0 --seeds 1 --period $(EQUAL_PERIOD) \
                --build $(1) --table $(1)/table.csv --plusargs $(2) $(3) > $(1).log 2>&1
equal_output  = sed -e '1d' -e 's|^- [^ ]*/\(tb_pasubio_rx.sv:\)|- \1|' -e '/^- S i m u l a t i o n/d' \
                -e '/^- Verilator: cpu/d' -e 's/; walltime.*//' $(1)/logs/$(2).seed1.log > $(3)

bench-equal: bench-copy
	rm -rf $(EQUAL_DIR)/patched $(EQUAL_LOCKED)/logs
	mkdir -p $(EQUAL_DIR) $(EQUAL_LOCKED)
	$(call equal_regress,$(EQUAL_LOCKED),$(EQUAL_RUNS)) & \
	$(call equal_regress,$(EQUAL_DIR)/patched,$(EQUAL_RUNS) $(EQUAL_LANES),--bench-dir $(GRADE_BENCH)); \
	wait; \
	tail -n 4 $(EQUAL_LOCKED).log $(EQUAL_DIR)/patched.log
	status=0; \
	for run in test=workload test=workload$(comma)verbose; do \
	  $(call equal_output,$(EQUAL_LOCKED),$$run,$(EQUAL_DIR)/locked.$$run.out) || status=1; \
	  for patched in $$run $$run$(comma)lane_period_ns=2.963; do \
	    $(call equal_output,$(EQUAL_DIR)/patched,$$patched,$(EQUAL_DIR)/patched.$$patched.out) || status=1; \
	    if cmp -s $(EQUAL_DIR)/locked.$$run.out $(EQUAL_DIR)/patched.$$patched.out; then \
	      echo "same: $$run locked and $$patched patched, $$(wc -l < $(EQUAL_DIR)/locked.$$run.out) lines"; \
	    else \
	      echo "DIFFERENT: $$run locked and $$patched patched"; status=1; \
	      diff $(EQUAL_DIR)/locked.$$run.out $(EQUAL_DIR)/patched.$$patched.out | head -n 20; \
	    fi; \
	  done; \
	done; \
	cat $(EQUAL_DIR)/locked.test=workload.out; \
	if [ $$status -ne 0 ]; then echo "FAIL: the patched bench does not print what the locked bench prints"; exit 1; fi
	@echo "PASS: the patched bench prints what the locked bench prints, with and without $(EQUAL_LANE)"

# A patch that also raises the throughput threshold must fail the
# comparison. It reuses the locked build of bench-equal where there is one.
bench-equal-case:
	@$(call expect_failure,$(MAKE) --no-print-directory bench-equal GRADE_PATCH=$(EQUAL_BAD) \
	  GRADE_BUILD=$(EQUAL_DIR)/case EQUAL_DIR=$(EQUAL_DIR)/case EQUAL_LOCKED=$(EQUAL_LOCKED),^> ERROR: .* throughput)
