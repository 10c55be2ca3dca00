# ============================================================================
# bench_cases.mk  Testbench runs on a changed copy of the RTL or bench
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

# ============================================================================
# Bench guards
# ============================================================================

BENCH_CASES ?= build/bench_cases
open_paren  := (

# Copy of the design and bench with one file changed by tests/cases/NAME.sed:
# $(call bench_case_copy,NAME,FILE)
bench_case_copy = rm -rf $(BENCH_CASES)/$(1) && mkdir -p $(BENCH_CASES)/$(1) && \
                  cp -R rtl model tb design.json $(BENCH_CASES)/$(1)/ && \
                  sed -i -f tests/cases/$(1).sed $(BENCH_CASES)/$(1)/$(2) && \
                  ! cmp -s $(2) $(BENCH_CASES)/$(1)/$(2)

# One run of the copy at seed 1, then the head of its log, which holds the
# first errors: $(call bench_case_run,NAME,PLUSARGS). Each run is built and
# run in one step, as in the regression, because the sign-off simulator's
# build at -O0 takes about five minutes, the regression's limit, for the
# resets run.
bench_case_run = sh -c 'python3 scripts/regress.py --simulator "$(BENCH_SIM)" \
                 --models $(REGRESS_MODELS) --jobs 2 --optimize=-O0 --seeds 1 \
                 --design $(BENCH_CASES)/$(1)/design.json --build $(BENCH_CASES)/$(1)/regress \
                 --table $(BENCH_CASES)/$(1)/table.csv --plusargs "$(2)" \
                 $(if $(REGRESS_RUNNER),--runner "$(REGRESS_RUNNER)"); \
                 status=$$?; head -n 40 $(BENCH_CASES)/$(1)/regress/logs/*.log; exit $$status'

BENCH_GUARD_CASES := bench-fill-counters bench-fill-reset bench-rank-pitch bench-drop-spread \
                     bench-restart-window bench-panel-late bench-reject-flag

.PHONY: bench-guard-cases $(BENCH_GUARD_CASES)

# Each case builds its own copy, so make -j2 runs two side by side.
bench-guard-cases: $(BENCH_GUARD_CASES)

# Drops of the tracker fill are predicted but not yet sent, so a counter read
# then must fail.
bench-fill-counters:
	$(call bench_case_copy,fill_counters_early,tb/tb_pasubio_rx.sv)
	@$(call expect_failure,$(call bench_case_run,fill_counters_early,+test=lock_search),ERROR: .* counters read before its predicted tracker drop settled)

# A reset in the first words of the tracker fill may cut its drops short.
bench-fill-reset:
	$(call bench_case_copy,fill_lane_reset,tb/tb_pasubio_rx.sv)
	@$(call expect_failure,$(call bench_case_run,fill_lane_reset,+test=lock_search),ERROR: .* a reset may cut the search before its predicted tracker drop)

# Headers that drift by one bit a block give the search no run to lock on.
# The rank probes stand in for those of the offset sweep, whose wakes wait
# out the whole probe when no lane locks and take over five minutes.
bench-rank-pitch:
	$(call bench_case_copy,rank_pitch_short,tb/tb_pasubio_rx.sv)
	@$(call expect_failure,$(call bench_case_run,rank_pitch_short,+test=lock_ranks),ERROR: .* the search model finds no lock)

# Every draw at a wake then seems to depend on the search start.
bench-drop-spread:
	$(call bench_case_copy,drop_spread_unset,tb/tb_link_pkg.sv)
	@$(call expect_failure,$(call bench_case_run,drop_spread_unset,+test=lock_search),start-dependent tracker drop in 100 draws at a wake)

# A search that starts at the window's end never locks within the bits built,
# so every draw after a link drop fails.
bench-restart-window:
	$(call bench_case_copy,restart_window_full,tb/tb_link_pkg.sv)
	@$(call expect_failure,$(call bench_case_run,restart_window_full,+test=lock_search),start-dependent tracker drop in 100 draws $(open_paren))

# A core that keeps the old panel for 8 core cycles after the control reset
# acts accepts a rectangle that the reset's panel must reject.
bench-panel-late:
	$(call bench_case_copy,panel_reset_late,rtl/rx_region.sv)
	@$(call expect_failure,$(call bench_case_run,panel_reset_late,+test=resets),rectangle accepted$(comma) but checked at .* after the control reset acted)

# RECT_REJECT set by the control reset, with no rectangle counted, must fail
# the interrupt check after the reset.
bench-reject-flag:
	$(call bench_case_copy,reject_flag_unmatched,rtl/rx_events.sv)
	@$(call expect_failure,$(call bench_case_run,reject_flag_unmatched,+test=resets),control reset after a clear$(comma) phase 0: INT_STATUS bit 4 set without its event)

# ============================================================================
# Control reset runs
# ============================================================================

# Runs of the resets test in which a rectangle is checked in the core cycle
# at which the control reset acts on PANEL, at the clocks of each level
CONTROL_CASES ?= $(BUILD)/control_reset_cases

control_reset_case = python3 scripts/regress.py --simulator "$(BENCH_SIM)" --models $(REGRESS_MODELS) \
                     --jobs 2 --optimize=-O0 --seeds $(1) --design $(2) --build $(CONTROL_CASES)/$(3) \
                     --table $(CONTROL_CASES)/$(3)/table.csv --plusargs "$(4)" \
                     $(if $(REGRESS_RUNNER),--runner "$(REGRESS_RUNNER)")

.PHONY: control-reset-cases control-reset-base control-reset-grade

control-reset-cases: control-reset-base control-reset-grade

control-reset-base:
	$(call control_reset_case,34,design.json,base,+test=resets)

control-reset-grade:
	$(call control_reset_case,9$(comma)50,design_pasubio_rx_1g25.json,grade,+test=resets +lane_period_ns=2.963)

# ============================================================================
# Release 1.5 and 1.6 faults
# ============================================================================

# Each directed run of a fault found at the ports of releases 1.5 and 1.6
# must fail, at the clocks of both levels, on a copy of the tree whose RTL
# has that fault's mend undone (outside CI). The mended RTL is rtl/ unless
# RELEASE_RTL names another folder, and a patch that does not apply to it
# fails the case. The reverse patches were made from the mend commits, and
# release_sleep_trim.patch again on the RTL of 515d34d, whose mend changed
# its context:
#   git diff 09f9a37 09f9a37~1 -- rtl > tests/cases/release_marker_copy.patch
#   git diff 952211c 952211c~1 -- rtl > tests/cases/release_clear_mask.patch
#   git diff a90afaf a90afaf~1 -- rtl > tests/cases/release_sleep_trim.patch
#   git diff 6b36115 6b36115~1 -- rtl > tests/cases/release_lane_reset_view.patch
#   git diff 515d34d 515d34d~1 -- rtl > tests/cases/release_unclocked_status.patch
RELEASE_CASES ?= $(BUILD)/release_cases
RELEASE_RTL   ?= rtl

release_case_copy = rm -rf $(RELEASE_CASES)/$(1) && mkdir -p $(RELEASE_CASES)/$(1) && \
                    cp -R $(RELEASE_RTL) $(RELEASE_CASES)/$(1)/rtl && \
                    cp -R model tb design.json $(RELEASE_CASES)/$(1)/ && \
                    { patch -s -N -p1 -d $(RELEASE_CASES)/$(1) < tests/cases/$(1).patch || \
                      { echo "FAIL: tests/cases/$(1).patch undoes no mend of $(RELEASE_RTL)"; exit 1; }; }

# One run of the copy at seed 1 and core period PERIOD, then its errors, each
# repeated line once: $(call release_case_run,CASE,PLUSARGS,PERIOD,MORE PLUSARGS)
release_case_run = sh -c 'python3 scripts/regress.py --simulator "$(BENCH_SIM)" \
                   --models $(REGRESS_MODELS) --jobs 2 --optimize=-O0 --seeds 1 --period $(3) \
                   --design $(RELEASE_CASES)/$(1)/design.json --build $(RELEASE_CASES)/$(1)/$(3) \
                   --table $(RELEASE_CASES)/$(1)/$(3)/table.csv --plusargs "$(2) $(4)" \
                   $(if $(REGRESS_RUNNER),--runner "$(REGRESS_RUNNER)"); \
                   status=$$?; grep -h "ERROR\|%Error\|BENCH" $(RELEASE_CASES)/$(1)/$(3)/logs/*.log | \
                   awk "!seen[\$$0]++" | head -n 20; exit $$status'

# Both levels' runs of a case: $(call release_case,CASE,PLUSARGS,MESSAGE)
release_case = $(call release_case_copy,$(1)) && \
               { $(call expect_failure,$(call release_case_run,$(1),$(2),0.889,),$(3)); } && \
               { $(call expect_failure,$(call release_case_run,$(1),$(2),0.8,+lane_period_ns=2.963),$(3)); }

RELEASE_FAULT_CASES := release-marker-copy release-clear-mask release-sleep-trim release-lane-reset-view \
                       release-unclocked-status

.PHONY: release-fault-cases $(RELEASE_FAULT_CASES)

release-fault-cases: $(RELEASE_FAULT_CASES)

# Lanes 1 to 3 load their read addresses from a record of m whose blocks are gone.
release-marker-copy:
	@$(call release_case,release_marker_copy,+test=marker_stale,marker_stale: link aligned at .*$(comma) before every lane received marker group)

# A counter clear answered at the control reset's assertion is masked.
release-clear-mask:
	@$(call release_case,release_clear_mask,+test=clear_at_reset,CNT_SDP_OTHER reads [1-9][0-9]* after a clear answered OKAY)

# Nothing trims the running lanes in SLEEP while lane 3 holds its acknowledgment.
release-sleep-trim:
	@$(call release_case,release_sleep_trim,+test=sleep_lane_stopped,round 0: CNT_OVERFLOW0 reads [1-9][0-9]* while the link sleeps)

# The core takes a lane whose clock has never run as out of reset.
release-lane-reset-view:
	@$(call release_case,release_lane_reset_view,+test=lane_clock_late +verilator+rand+reset+2 +verilator+seed+2,lane_clock_late$(comma) .* reads\|rx_deskew: acknowledgment\|lane_fifo: )

# STATUS shows the power-up lock of a lane whose clock has never run.
release-unclocked-status:
	@$(call release_case,release_unclocked_status,+test=unclocked_status +verilator+rand+reset+2 +verilator+seed+2,unclocked_status: STATUS reads)

# ============================================================================
# Mutants that survived the sign-off draw
# ============================================================================

# Each mutant, made by tests/cases/NAME.sed on one RTL file, must fail its
# bench run at seed 1 at the clocks of both levels (outside CI).
MUTANT_CASES ?= $(BUILD)/mutant_cases

mutant_case_copy = rm -rf $(MUTANT_CASES)/$(1) && mkdir -p $(MUTANT_CASES)/$(1) && \
                   cp -R rtl model tb design.json $(MUTANT_CASES)/$(1)/ && \
                   sed -i -f tests/cases/$(1).sed $(MUTANT_CASES)/$(1)/$(2) && \
                   ! cmp -s $(2) $(MUTANT_CASES)/$(1)/$(2)

# One run of the copy at seed 1 and core period PERIOD, then its errors:
# $(call mutant_case_run,NAME,PLUSARGS,PERIOD,MORE PLUSARGS)
mutant_case_run = sh -c 'python3 scripts/regress.py --simulator "$(BENCH_SIM)" \
                  --models $(REGRESS_MODELS) --jobs 2 --optimize=-O0 --seeds 1 --period $(3) \
                  --design $(MUTANT_CASES)/$(1)/design.json --build $(MUTANT_CASES)/$(1)/$(3) \
                  --table $(MUTANT_CASES)/$(1)/$(3)/table.csv --plusargs "$(2) $(4)" \
                  $(if $(REGRESS_RUNNER),--runner "$(REGRESS_RUNNER)"); \
                  status=$$?; grep -h "ERROR\|%Error\|BENCH" $(MUTANT_CASES)/$(1)/$(3)/logs/*.log | \
                  awk "!seen[\$$0]++" | head -n 20; exit $$status'

# Both levels' runs of a mutant: $(call mutant_case,NAME,FILE,PLUSARGS,MESSAGE)
mutant_case = $(call mutant_case_copy,$(1),$(2)) && \
              { $(call expect_failure,$(call mutant_case_run,$(1),$(3),0.889,),$(4)); } && \
              { $(call expect_failure,$(call mutant_case_run,$(1),$(3),0.8,+lane_period_ns=2.963),$(4)); }

MUTANT_CASE_TARGETS := mutant-overflow-lane0 mutant-marker-err-valid mutant-int-enable-write

.PHONY: mutant-cases $(MUTANT_CASE_TARGETS)

mutant-cases: $(MUTANT_CASE_TARGETS)

# Lane 0's overflows go uncounted.
mutant-overflow-lane0:
	@$(call mutant_case,mutant_overflow_lane0,rtl/pasubio_rx.sv,+test=overflow$(comma)sleep_lane_stopped,no write counted as dropped on leading lane 0 after the stall)

# A failed marker check in ALIGNED is neither counted nor flagged.
mutant-marker-err-valid:
	@$(call mutant_case,mutant_marker_err_valid,rtl/rx_deskew.sv,+test=overflow$(comma)sleep_lane_stopped,overflow: counter 17 reads 0$(comma) expected 1 to 1)

# INT_ENABLE takes the held write data again once a control reset has ended.
mutant-int-enable-write:
	@$(call mutant_case,mutant_int_enable_write,rtl/rx_regs.sv,+test=unclocked_status$(comma)lane_clock_late$(comma)regs$(comma)clear_at_reset +verilator+rand+reset+2 +verilator+seed+2,regs: INT_ENABLE reads 000000a5 after a control reset)

# ============================================================================
# Lane reset ports
# ============================================================================

# lane_clock_late must fail, at the clocks of both levels, on a copy of the
# tree in which one lane FIFO takes its reset port as always high (outside
# CI). Whatever the start state, the stuck lane then counts a header error
# before its reset has acted, when its clock starts again after a core reset.
LANE_PORT_CASES := lane-port-stuck0 lane-port-stuck1 lane-port-stuck2 lane-port-stuck3
LANE_PORT_RUN   := +test=lane_clock_late +verilator+rand+reset+2 +verilator+seed+2

.PHONY: lane-port-cases $(LANE_PORT_CASES)

lane-port-cases: $(LANE_PORT_CASES)

$(LANE_PORT_CASES): lane-port-stuck%:
	@$(call mutant_case,lane_port_stuck$*,rtl/pasubio_rx.sv,$(LANE_PORT_RUN),lane_clock_late$(comma) lane clocks started again .*: CNT_HDR_ERR$* reads 00000001)
