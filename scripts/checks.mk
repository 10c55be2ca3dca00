# ============================================================================
# checks.mk  Checks of the targets that sign-off does not measure
# ============================================================================

CHECKS_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/..)

include $(CHECKS_ROOT)/flow/level.mk

include $(CHECKS_ROOT)/tools/checks.mk

PYTHON      ?= python3
OPENROAD    ?= openroad
YOSYS       ?= yosys
VERILATOR   ?= verilator
CHECKS_JOBS ?= 3
CHECKS_WORK ?= $(CHECKS_ROOT)/$(LEVEL_BUILD)/checks
CASES       := $(CHECKS_ROOT)/tests/cases

LAYOUT_BASE ?= $(CHECKS_ROOT)/$(LEVEL_BUILD)/layout/results/asap7/pasubio_rx/base

# ============================================================================
# Kit views, read in place
# ============================================================================

KIT     ?= $(FLOW_HOME)/platforms/asap7
KIT_LEF  = $(KIT)/lef
KIT_LIB  = $(KIT)/lib/NLDM

CHECK_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
             $(foreach flavour,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(KIT_LEF)/fakeregfile_64x64.lef \
             $(KIT_LEF)/fakeram_256x64.lef

# Cell libraries of one corner (SS, TT or FF). The memories have one view,
# which serves every corner.
corner_libs = $(foreach vt,LVT RVT SLVT, \
                $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
MEMORY_LIBS   = $(KIT_LIB)/fakeregfile_64x64.lib $(KIT_LIB)/fakeram_256x64.lib
MEMORY_MODELS = $(CHECKS_ROOT)/tb/models/fakeregfile_64x64.v $(CHECKS_ROOT)/tb/models/fakeram_256x64.v

# A bad case passes only when its check fails with the expected message:
# $(call expect_failure,COMMAND,MESSAGE)
expect_failure = out="$$($(1) 2>&1)"; status=$$?; echo "$$out"; \
                 if [ $$status -ne 0 ] && echo "$$out" | grep -q -- "$(2)"; then \
                   echo "PASS: the bad case failed as expected"; \
                 else \
                   echo "FAIL: the bad case did not fail with: $(2)"; exit 1; \
                 fi

CHECKS = check-holdbuf check-clocks check-slvt check-util check-xprop check-scan check-clock-gates

.PHONY: check-all check-cases $(CHECKS) $(addsuffix -case,$(CHECKS)) check-scan-small

# ============================================================================
# Hold buffers
# ============================================================================

HOLDBUF_DEF ?= $(LAYOUT_BASE)/6_final.def

check-holdbuf:
	@$(PYTHON) -B $(CHECKS_DIR)/hold_buffers.py --def $(HOLDBUF_DEF) --lef $(CHECK_LEFS)

check-holdbuf-case:
	@$(call expect_failure,$(PYTHON) -B $(CHECKS_DIR)/hold_buffers.py \
	  --def $(CASES)/holdbuf_excess.def --lef $(CHECK_LEFS),FAIL: hold cells take .* over 8%)

# ============================================================================
# Clock insertion delay and skew
# ============================================================================

CLOCK_DEF       ?= $(LAYOUT_BASE)/6_final.def
CLOCK_SPEF      ?= $(LAYOUT_BASE)/6_final.spef
CLOCK_SDC       ?= $(CHECKS_ROOT)/constraints/functional.sdc
CLOCK_SHIFT_SDC ?= $(CHECKS_ROOT)/constraints/shift_clock.sdc
CLOCK_CORNERS   ?= SS TT FF

# One session a corner. An empty CLOCK_SPEF extracts the wires in the session.
clock_session = CLOCK_CORNER=$(1) CLOCK_DEF=$(2) CLOCK_SDC=$(3) CLOCK_SPEF=$(4) \
                CLOCK_LEFS="$(CHECK_LEFS)" CLOCK_LIBS="$(strip $(call corner_libs,$(1)) $(MEMORY_LIBS))" \
                CLOCK_RCX_RULES=$(KIT)/rcx_patterns.rules CLOCK_WORK=$(CHECKS_WORK) \
                $(OPENROAD) -no_init -exit -threads $(CHECKS_JOBS) $(CHECKS_DIR)/clock_insertion.tcl

clock_lines = grep -E "^(corner|SS|TT|FF|FIGURE|FAIL|PASS|no parasitics)"

# The functional clocks, then scan_clk of shift mode over all six trees
check-clocks:
	@mkdir -p $(CHECKS_WORK)
	@failed=0; for mode in func shift; do \
	  if [ $$mode = func ]; then sdc=$(CLOCK_SDC); else sdc=$(CLOCK_SHIFT_SDC); fi; \
	  for corner in $(CLOCK_CORNERS); do \
	    log=$(CHECKS_WORK)/clocks_$${mode}_$$corner.log; \
	    echo "mode $$mode"; \
	    if ! $(call clock_session,$${corner},$(CLOCK_DEF),$$sdc,$(CLOCK_SPEF)) > $$log 2>&1; then failed=1; fi; \
	    $(clock_lines) $$log || tail -5 $$log; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: clock insertion or skew missed, or a session failed"; exit 1; fi

check-clocks-case:
	@mkdir -p $(CHECKS_WORK)
	@$(call expect_failure,$(call clock_session,SS,$(CASES)/clock_deep.def,$(CASES)/clock_deep.sdc,$(CASES)/clock_deep.spef),FAIL: core_clk insertion .* over 350 ps)

# ============================================================================
# SLVT share
# ============================================================================

SLVT_DEF ?= $(LAYOUT_BASE)/6_final.def

check-slvt:
	@$(PYTHON) -B $(CHECKS_DIR)/slvt_share.py --def $(SLVT_DEF) --lef $(CHECK_LEFS)

check-slvt-case:
	@$(call expect_failure,$(PYTHON) -B $(CHECKS_DIR)/slvt_share.py \
	  --def $(CASES)/slvt_excess.def --lef $(CHECK_LEFS),FAIL: 2 of 6 cells are SLVT)

# ============================================================================
# Utilization
# ============================================================================

UTIL_START_DEF ?= $(LAYOUT_BASE)/2_floorplan.def
UTIL_END_DEF   ?= $(LAYOUT_BASE)/3_place.def

check-util:
	@$(PYTHON) -B $(CHECKS_DIR)/utilization.py --start $(UTIL_START_DEF) --end $(UTIL_END_DEF) --lef $(CHECK_LEFS)

check-util-case:
	@$(call expect_failure,$(PYTHON) -B $(CHECKS_DIR)/utilization.py --start $(CASES)/util_overfull.def \
	  --end $(CASES)/util_overfull.def --lef $(CHECK_LEFS),FAIL: starting utilization .* beyond)

# ============================================================================
# Control outputs after reset, four-state
# ============================================================================

XPROP_RTL     = $(CHECKS_ROOT)/rtl/rx_pkg.sv $(filter-out %/rx_pkg.sv,$(sort $(wildcard $(CHECKS_ROOT)/rtl/*.sv)))
XPROP_BENCH   = $(CHECKS_ROOT)/tests/xprop/tb_xprop.sv
XPROP_CELLS  ?= $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The level's periods in ps, from its constraints
LEVEL_PERIODS = $(shell sed -n 's/^set \(core\|lane\)_period  *\([0-9]*\).*/+\1_period_ps=\2/p' $(CHECKS_ROOT)/constraints/level_$(LEVEL).sdc)

check-xprop:
	@mkdir -p $(CHECKS_WORK)
	@$(call sim_four_state,tb_xprop,$(XPROP_RTL) $(MEMORY_MODELS) $(XPROP_BENCH),$(XPROP_CELLS)) $(LEVEL_PERIODS) \
	  > $(CHECKS_WORK)/xprop.log 2>&1; status=$$?; \
	grep -E "xprop|FIGURE|PASS|ERROR|error" $(CHECKS_WORK)/xprop.log; \
	if [ $$status -ne 0 ]; then echo "FAIL: control outputs unknown after reset, or the simulation failed"; exit 1; fi

check-xprop-case:
	@$(call expect_failure,$(call sim_four_state,tb_xprop,$(CASES)/xprop_unreset_irq.sv $(XPROP_BENCH)) $(LEVEL_PERIODS),sb_irq is X or Z)

# ============================================================================
# Crossing assertions on mutated RTL copies
# ============================================================================

ASSERT_WORK    ?= $(CHECKS_WORK)/assert_cases
ASSERT_BENCH    = $(MEMORY_MODELS) $(addprefix $(CHECKS_ROOT)/,$(shell cat $(CHECKS_ROOT)/tb/files.f))
# The cases check the RTL's crossing assertions, so the bench runs at its own
# default clocks whatever the level.
ASSERT_SIMULATE = $(call sim_bench_rtl,tb_pasubio_rx,{rtl} $(ASSERT_BENCH),$(XPROP_CELLS),+test={test})

.PHONY: assert-cases

assert-cases:
	@$(PYTHON) -B $(CHECKS_DIR)/assert_cases.py --cases $(CASES)/crossing --rtl $(CHECKS_ROOT)/rtl \
	  --work $(ASSERT_WORK) --simulate '$(ASSERT_SIMULATE)'

# ============================================================================
# Clock gates
# ============================================================================

CLOCK_GATE_WORK  ?= $(CHECKS_WORK)/clock_gates
CLOCK_GATE_TESTS  = $(CHECKS_ROOT)/tests/clock_gates
CLOCK_GATE_FILES  = $(addprefix $(CLOCK_GATE_TESTS)/, \
                      clock_gates_pkg.sv gate_cell_check.sv gate_enable_check.sv \
                      search_isolation_check.sv clock_gates_top_check.sv)

# Runs in which the link comes up, and the runs of the bad cases
CLOCK_GATE_RUNS      ?= workload backpressure wake_skew lock_search sdp_rect regs resets \
                        reset_random overflow sleep_stopped murphi_cases
CLOCK_GATE_CASE_RUNS ?= workload backpressure lock_search sleep_stopped

# The bench at the level's clocks
BENCH_CLOCKS = $(shell awk '/^set core_period/ { printf "+period_ns=%.3f ", $$3 / 1000 } \
                            /^set lane_period/ { printf "+lane_period_ns=%.3f", $$3 / 1000 }' \
                 $(CHECKS_ROOT)/constraints/level_$(LEVEL).sdc)

clock_gate_lines = grep -E "ERROR: .*(gated clock|test enable|search clock|table gives|search input|bound)|^(gate cells|search clocks|gate enables|search isolation):|^CLOCK GATES" $(1); \
                   grep -q "^CLOCK GATES PASS" $(1)

# The checkers are bound by module type, which the sign-off bench may not
# do, so they are compiled here only. The bench's own verdict is left to
# sign-off, and only the checkers' is read: $(call clock_gate_run,RTL FOLDER,RUN,LOG)
clock_gate_rtl = $(addprefix $(1)/,$(notdir $(XPROP_RTL)))
clock_gate_run = $(call sim_bench_rtl,tb_pasubio_rx,$(call clock_gate_rtl,$(1)) $(ASSERT_BENCH) \
                   $(CLOCK_GATE_FILES) $(CLOCK_GATE_TESTS)/rtl_binds.sv,$(XPROP_CELLS),+test=$(2) $(BENCH_CLOCKS)) \
                 > $(3) 2>&1; $(call clock_gate_lines,$(3))

# A copy of the RTL with one sed script applied: $(call clock_gate_copy,CASE,FILE)
clock_gate_copy = rm -rf $(CLOCK_GATE_WORK)/$(1) && mkdir -p $(CLOCK_GATE_WORK)/$(1) && \
                  cp -R $(CHECKS_ROOT)/rtl $(CLOCK_GATE_WORK)/$(1)/rtl && \
                  sed -i -f $(CASES)/$(1).sed $(CLOCK_GATE_WORK)/$(1)/rtl/$(2) && \
                  ! cmp -s $(CHECKS_ROOT)/rtl/$(2) $(CLOCK_GATE_WORK)/$(1)/rtl/$(2)

# A bad case must fail with its message in every case run: $(call clock_gate_case,CASE,FILE,MESSAGE)
clock_gate_case = $(call clock_gate_copy,$(1),$(2)) && \
                  for run in $(CLOCK_GATE_CASE_RUNS); do \
                    echo "==== $(1) $$run"; \
                    $(call expect_failure,$(call clock_gate_run,$(CLOCK_GATE_WORK)/$(1)/rtl,$$run,$(CLOCK_GATE_WORK)/$(1).$$run.log),$(3)); \
                  done

# The same runs on a netlist, with cell models read from the TT libraries.
# Their clock gate has no function there, so the behavioural model stands in.
CLOCK_GATE_NETLIST ?= $(CHECKS_ROOT)/$(LEVEL_BUILD)/synth/pasubio_rx.v
CLOCK_GATE_CELLS    = $(CLOCK_GATE_WORK)/cells.v
CLOCK_GATE_MODELS   = $(CHECKS_ROOT)/rtl/rx_pkg.sv $(MEMORY_MODELS) $(CHECKS_ROOT)/tb/models/ICGx1_ASAP7_75t_R.v

clock_gate_netlist = $(call sim_bench_rtl,tb_pasubio_rx,$(CLOCK_GATE_MODELS) $(CLOCK_GATE_NETLIST) \
                       $(addprefix $(CHECKS_ROOT)/,$(shell cat $(CHECKS_ROOT)/tb/files.f)) \
                       $(CLOCK_GATE_FILES) $(CLOCK_GATE_TESTS)/netlist_binds.sv,$(CLOCK_GATE_CELLS),+test=$(1) $(BENCH_CLOCKS)) \
                     > $(2) 2>&1; $(call clock_gate_lines,$(2))

.PHONY: check-clock-gates check-clock-gates-case check-clock-gates-netlist

check-clock-gates:
	@mkdir -p $(CLOCK_GATE_WORK)
	@failed=""; for run in $(CLOCK_GATE_RUNS); do \
	  echo "==== $$run"; \
	  { $(call clock_gate_run,$(CHECKS_ROOT)/rtl,$$run,$(CLOCK_GATE_WORK)/rtl.$$run.log); } || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: clock gate check missed in:$$failed"; exit 1; fi; \
	echo "PASS: clock gate check in $(words $(CLOCK_GATE_RUNS)) runs"

# The flat netlist has no module signals, so the table's enables and the
# search isolation are carried to it by the equivalence proof of synthesis
# against the RTL (make equivalence). Here every gate cell must follow its
# enable, the 18 cells of the table must be bound, and the search clocks
# must stand while the link is up.
check-clock-gates-netlist:
	@test -s $(CLOCK_GATE_NETLIST) || { echo "FAIL: no netlist at $(CLOCK_GATE_NETLIST)"; exit 1; }
	@mkdir -p $(CLOCK_GATE_WORK)
	@$(YOSYS) -q -p "$(foreach lib,$(call corner_libs,TT),read_liberty -ignore_miss_func $(lib);) \
	  delete ICGx1_ASAP7_75t_R; write_verilog -noattr $(CLOCK_GATE_CELLS)"
	@failed=""; for run in $(CLOCK_GATE_RUNS); do \
	  echo "==== $$run"; \
	  { $(call clock_gate_netlist,$$run,$(CLOCK_GATE_WORK)/netlist.$$run.log); } || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: clock gate check on $(CLOCK_GATE_NETLIST) missed in:$$failed"; exit 1; fi; \
	echo "PASS: clock gate check on $(CLOCK_GATE_NETLIST) in $(words $(CLOCK_GATE_RUNS)) runs"

# Lane 0's test enable held high shows at its gate cell, and the search
# enables tied high against the table and at the link. Pixel FIFO entry
# gates held open show against the table, and the search isolation held
# open at the search input.
check-clock-gates-case:
	@$(call clock_gate_case,search_gate_test_high,pasubio_rx.sv,u_lane0\.u_search_gate\.u_icg: gated clock rose with the enable low (test enable 1))
	@$(call clock_gate_case,search_gate_enable_high,rx_lane.sv,search clock ran at .* while the link was up)
	@$(call clock_gate_case,pix_entry_gate_open,pix_fifo.sv,u_pix_fifo\.entries\[[0-4]\]\.u_entry_gate\.u_icg: enable 1 where the table gives 0)
	@$(call clock_gate_case,search_isolation_open,rx_lane.sv,u_lane[0-3]: search input not zero with its gate enable low)

# ============================================================================
# Scan shift
# ============================================================================

SCAN_NETLIST ?= $(LAYOUT_BASE)/6_final.v
SCAN_CHAINS  ?= $(CHECKS_ROOT)/$(LEVEL_BUILD)/layout/scan_chains.txt
SCAN_CLOCKS   = core_clk ctl_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3
SCAN_HIGH     = scan_en test_mode core_rst_n ctl_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3

scan_shift = $(PYTHON) -B $(CHECKS_DIR)/scan_shift.py --netlist $(1) --chains $(2) --top $(3) \
             --clocks $(4) --high $(5) --liberty $(call corner_libs,TT) --models $(MEMORY_MODELS) \
             --work $(CHECKS_WORK)/$(6) --verilator "$(VERILATOR)" --yosys "$(YOSYS)" --jobs $(CHECKS_JOBS)

check-scan:
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),pasubio_rx,$(SCAN_CLOCKS),$(SCAN_HIGH),scan)

check-scan-small:
	@$(call scan_shift,$(CASES)/scan_small.v,$(CASES)/scan_small.chains,scan_small,core_clk lane_clk0,scan_en test_mode core_rst_n,scan_small)

check-scan-case:
	@$(call expect_failure,$(call scan_shift,$(CASES)/scan_broken.v,$(CASES)/scan_small.chains,scan_broken,core_clk lane_clk0,scan_en test_mode core_rst_n,scan_broken),FAIL: chain 0: .* bits wrong)

# ============================================================================
# Hand-off timing models
# ============================================================================

VIEW_WORK    ?= $(CHECKS_ROOT)/$(LEVEL_BUILD)/layout
VIEW_DIR     ?= $(CHECKS_ROOT)/$(LEVEL_BUILD)/views
VIEW_NETLIST ?= $(VIEW_WORK)/results/asap7/pasubio_rx/base/6_final.v
GATE_LIBS    ?= $(CHECKS_ROOT)/$(LEVEL_BUILD)/liberty

# The hand-off parasitics, one extraction for every corner (views.mk)
VIEW_SPEF    ?= $(VIEW_DIR)/$(LEVEL).spef

# Cell libraries of one corner as sign-off reads them, with the clock gates'
# SEQ views from liberty-clock-gates
timed_libs = $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(GATE_LIBS)/$(notdir $(lib)),$(lib))) \
             $(MEMORY_LIBS)

.PHONY: liberty-clock-gates views-liberty-check views-liberty-check-case

liberty-clock-gates:
	@$(PYTHON) -B $(CHECKS_DIR)/liberty_clock_gates.py --out $(GATE_LIBS) \
	  $(foreach corner,SS TT FF,$(foreach lib,$(call corner_libs,$(corner)),$(if $(findstring _SEQ_,$(lib)),$(lib))))

# The models in a harness against the flat block, per interface, mode and
# corner. The tolerance is derived in the run record of the first run.
LIBERTY_WORK      ?= $(CHECKS_WORK)/views_liberty
LIBERTY_TOLERANCE ?= 10
STA               ?= sta

liberty_check = mkdir -p $(LIBERTY_WORK)/$(1) && \
                $(foreach corner,SS TT FF,echo "$(call timed_libs,$(corner))" > $(LIBERTY_WORK)/$(1)/libs_$(corner).txt &&) \
                $(PYTHON) -B $(CHECKS_DIR)/views_liberty_check.py --models $(VIEW_DIR) --name $(LEVEL) \
                  --netlist $(VIEW_NETLIST) --spef $(VIEW_SPEF) --constraints $(CHECKS_ROOT)/constraints \
                  --libs $(foreach corner,SS TT FF,$(LIBERTY_WORK)/$(1)/libs_$(corner).txt) \
                  --work $(LIBERTY_WORK)/$(1) --sta $(STA) --threads $(CHECKS_JOBS) \
                  --tolerance $(LIBERTY_TOLERANCE) --port-tolerance $(LIBERTY_TOLERANCE) $(2)

views-liberty-check: liberty-clock-gates
	@$(call liberty_check,models)

# A copy of one model without one setup arc must fail the check, on that port.
views-liberty-check-case: liberty-clock-gates
	@$(call expect_failure,$(call liberty_check,case,--modes func --corners SS --remove $(CASES)/liberty_arc_removed.txt),phy_lane0_data\[5\] setup: no figure from the model)

# ============================================================================
# All
# ============================================================================

# Every check runs, and the summary counts those that passed.
check-all:
	@passed=0; failed=0; missed=""; \
	for check in $(CHECKS); do \
	  echo "==== $$check"; \
	  if $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	test -z "$$missed" || echo "missed:$$missed"; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

check-cases:
	@passed=0; failed=0; \
	for check in $(addsuffix -case,$(CHECKS)); do \
	  echo "==== $$check"; \
	  if $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# ============================================================================
# Hand-off parasitics and SDC
# ============================================================================

include $(CHECKS_DIR)/views.mk
