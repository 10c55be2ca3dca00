# ============================================================================
# bench_cases.mk  Testbench runs on a changed copy of the RTL
# ============================================================================

TRACKER_CASE     ?= build/tracker_case
TRACKER_CASE_SED := tests/cases/tracker_top_busy.sed
TRACKER_CASE_RUN ?= +test=lock_search
TRACKER_CASE_LOG  = $(TRACKER_CASE)/regress/logs/*.log

.PHONY: tracker-case-copy tracker-case

# The copy holds the design file, the bench and the model beside the changed
# RTL, so that the design file's paths resolve inside it.
tracker-case-copy:
	rm -rf $(TRACKER_CASE)
	mkdir -p $(TRACKER_CASE)
	cp -R rtl model tb design.json $(TRACKER_CASE)/
	sed -i -f $(TRACKER_CASE_SED) $(TRACKER_CASE)/rtl/lane_search.sv
	! cmp -s rtl/lane_search.sv $(TRACKER_CASE)/rtl/lane_search.sv

# A search that drops a pass while its top tracker is free must fail the
# bench on a CNT_TRK_BUSY counter (counters 8 to 11).
tracker-case: tracker-case-copy
	@$(call expect_failure,sh -c 'python3 scripts/regress.py --simulator "$(BENCH_SIM)" \
	  --models $(REGRESS_MODELS) --jobs 2 --optimize=-O0 --seeds 1 \
	  --design $(TRACKER_CASE)/design.json --build $(TRACKER_CASE)/regress \
	  --table $(TRACKER_CASE)/table.csv --plusargs "$(TRACKER_CASE_RUN)"; \
	  status=$$?; cat $(TRACKER_CASE_LOG); exit $$status',counter \(8\|9\|10\|11\) reads [0-9]*$(comma) expected)
