# ==========================================================================
# Makefile  Pasubio-RX build, checks and hand-off views
# ==========================================================================

include flow/level.mk

TOP     := pasubio_rx
CONFIG  := signoff/$(LEVEL).toml
BUILD   := $(LEVEL_BUILD)
JOBS    ?= 8

# The layout repeats exactly only at a fixed thread count, so it is pinned
# for each level here and does not follow JOBS. The levels take different
# CPUs so that they can run side by side.
LAYOUT_CPUS    ?= $(if $(filter pasubio_rx,$(LEVEL)),0-7,8-13)
LAYOUT_THREADS := $(if $(filter pasubio_rx,$(LEVEL)),8,6)

.PHONY: all bench mutants coverage model ci signoff views views-level views-reference equivalence pictures regress regress-case workload-bounds-case

comma := ,
empty :=
space := $(empty) $(empty)

all: bench

# --------------------------------------------------------------------------
# Tool bindings, flow and protocol models
# --------------------------------------------------------------------------

include tools/tools.mk
include tools/pnr.mk
-include flow/flow.mk
-include model/murphi/model.mk
include scripts/checks.mk
include scripts/power.mk
include flow/views.mk

# --------------------------------------------------------------------------
# Function
# --------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out $(BUILD)/signoff/coverage

# Every bench run at many seeds, outside CI, at the clocks of each level in
# REGRESS_LEVELS. The bench is built once for each level with the memory and
# clock gate models, and runs/regress.csv gets one table with a row per run
# and level. A level run alone replaces only its own rows.
BENCH_SIM      ?= verilator
REGRESS_JOBS   ?= 6
REGRESS_SEEDS  ?= 1-50
REGRESS_OPT    ?= -O0
REGRESS_LEVELS ?= pasubio_rx pasubio_rx_1g25
REGRESS_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_R.v

# The reset sweep is too long for the sign-off bench, so it runs here, one
# run for each reset. The grade runs it at its own lane period.
SWEEP_RESETS  := lane0 lane1 lane2 lane3 core ctl all
REGRESS_EXTRA ?= $(foreach reset,$(SWEEP_RESETS),"+test=reset_sweep +sweep_reset=$(reset)")
GRADE_EXTRA   ?= $(foreach reset,$(SWEEP_RESETS),"+test=reset_sweep +sweep_reset=$(reset) +lane_period_ns=2.963")

# Each run is built and run in one step by the simulator, which takes about
# 3 s a run where the sign-off simulator's build at -O0 takes about 50.
# REGRESS_RUNNER= falls back to one build of the sign-off simulator.
REGRESS_RUNNER ?= $(sim_seeded)

regress_level = python3 scripts/regress.py --simulator "$(BENCH_SIM)" --models $(REGRESS_MODELS) \
                --jobs $(REGRESS_JOBS) --optimize=$(REGRESS_OPT) --seeds $(REGRESS_SEEDS) --table runs/regress.csv \
                $(if $(REGRESS_RUNNER),--runner "$(REGRESS_RUNNER)")

regress:
	status=0; \
	$(if $(filter pasubio_rx,$(REGRESS_LEVELS)),$(regress_level) --level pasubio_rx --design design.json \
	  --build build/regress --extra $(REGRESS_EXTRA) || status=1;) \
	$(if $(filter pasubio_rx_1g25,$(REGRESS_LEVELS)),$(regress_level) --level pasubio_rx_1g25 \
	  --design design_pasubio_rx_1g25.json --build build/pasubio_rx_1g25/regress --extra $(GRADE_EXTRA) || status=1;) \
	exit $$status

# A bench whose runs fail, hang, crash or print nothing must fail the
# regression, extra runs included
regress-case:
	@$(call expect_failure,python3 scripts/regress.py --simulator "$(BENCH_SIM)" \
	  --design tests/cases/regress_bad/design.json --seeds 1-2 --timeout 5 \
	  --extra "+test=pass +extra=1" "+test=hang +extra=1" \
	  --build $(BUILD)/regress_case --table $(BUILD)/regress_case/table.csv,4 passed. 16 failed)

# Each bound of the workload must fail on a stalled pixel port at the clocks
# of each level: pix_ready held low for 40 core cycles once the window holds
# 800 beats must fail the latency bound, and for 150 core cycles once it
# holds 2,390 beats the throughput bound. Both levels build side by side.
BOUNDS_CASE   := $(BUILD)/workload_bounds_case
STALL_LATENCY := workload_stall_beat=800 workload_stall_cycles=40
STALL_RATE    := workload_stall_beat=2390 workload_stall_cycles=150
bounds_runs    = "+test=workload $(addprefix +,$(2) $(STALL_LATENCY))" "+test=workload $(addprefix +,$(2) $(STALL_RATE))"
bounds_case    = python3 scripts/regress.py --simulator "$(BENCH_SIM)" --models $(REGRESS_MODELS) \
                 --jobs 2 --optimize=-O0 --seeds 1 --period $(1) --build $(BOUNDS_CASE)/$(1) \
                 --table $(BOUNDS_CASE)/$(1)/table.csv --plusargs $(call bounds_runs,$(1),$(2)) \
                 > $(BOUNDS_CASE)/$(1).log 2>&1
bounds_log     = $(BOUNDS_CASE)/$(1)/logs/$(subst $(space),$(comma),$(strip test=workload $(2) $(3))).seed1.log

workload-bounds-case:
	rm -rf $(BOUNDS_CASE)
	mkdir -p $(BOUNDS_CASE)
	$(call bounds_case,0.889,) & $(call bounds_case,0.8,lane_period_ns=2.963) & wait
	@status=0; \
	for log in "$(call bounds_log,0.889,,$(STALL_LATENCY)):worst aligned latency" \
	           "$(call bounds_log,0.889,,$(STALL_RATE)):throughput" \
	           "$(call bounds_log,0.8,lane_period_ns=2.963,$(STALL_LATENCY)):worst aligned latency" \
	           "$(call bounds_log,0.8,lane_period_ns=2.963,$(STALL_RATE)):throughput"; do \
	  file=$${log%%:*}; message=$${log#*:}; \
	  grep -h "^bound of\|^ERROR" $$file 2>/dev/null | grep -v "over .* ns$$"; \
	  if grep -q "^BENCH FAIL" $$file 2>/dev/null && grep -q "^ERROR: .* $$message" $$file; then \
	    echo "PASS: $$file fails its $$message bound"; \
	  else \
	    echo "FAIL: $$file does not fail its $$message bound"; status=1; \
	  fi; \
	done; exit $$status

# Equivalence of a netlist with the RTL
equivalence: $(EQUIV_STEP)

# Testbench runs on changed RTL
include tests/bench_cases.mk

# --------------------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------------------

CI_LAYOUT  := $(BUILD)/ci/layout
CI_PLACED  := $(CI_LAYOUT)/results/asap7/$(TOP)/base

# The grade shares the RTL and bench tests with the base level, so its bench
# runs at its own clocks and the rest is run once.
CI_CHECKS  := $(if $(filter pasubio_rx,$(LEVEL)),lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage,lock$(comma)design$(comma)bench)

# Each level's CPUs, so that the two run side by side
CI_CPUS    := $(if $(filter pasubio_rx,$(LEVEL)),0-5,8-13)

.PHONY: ci-level ci-function ci-build ci-layout ci-equiv ci-early ci-floorplan

# Both levels side by side, each in a make of its own, whose steps run one
# after the other
ci:
	$(MAKE) -j2 --output-sync=recurse $(addprefix ci.,$(LEVELS))

ci.%:
	$(MAKE) -j1 ci-level LEVEL=$*

# The sign-off function checks and the layout steps need nothing of each
# other, so they run side by side, and the layout steps one after another.
ci-level:
	$(MAKE) -j2 --output-sync=recurse ci-function ci-build

ci-build:
	$(MAKE) -j1 ci-layout ci-equiv ci-early ci-floorplan

ci-function:
	signoff run $(CONFIG) --only $(CI_CHECKS) -j $(JOBS) --out $(BUILD)/ci/function

ci-layout:
	rm -rf $(CI_LAYOUT)
	$(MAKE) synth
	$(MAKE) floorplan place LAYOUT_WORK=$(abspath $(CI_LAYOUT)) LAYOUT_CPUS=$(CI_CPUS)
	$(MAKE) gate GATE_WORK=$(CI_LAYOUT)
	$(MAKE) gate-case GATE_WORK=$(CI_LAYOUT)
	$(MAKE) place-report PLACE_WORK=$(CI_LAYOUT)

ci-equiv:
	$(MAKE) stage-netlist NETLIST_WORK=$(CI_LAYOUT)
	$(MAKE) equivalence EQUIV_NETLIST=$(CI_PLACED)/3_place.v EQUIV_SCAN=1 \
	  SYNTH_VT="LVT RVT SLVT" EQUIV_DIR=$(BUILD)/ci/equivalence

ci-early:
	signoff run $(CONFIG) --early $(CI_PLACED)/3_place.def -j $(JOBS) --out $(BUILD)/ci/early

ci-floorplan:
	$(MAKE) floorplan-check LAYOUT_WORK=$(abspath $(CI_LAYOUT))
	$(MAKE) feed-points FEED_DEF=$(CI_PLACED)/2_floorplan.def
	$(MAKE) feed-points-case
	$(MAKE) floorplan-check-case
	$(MAKE) scan-check-case

# --------------------------------------------------------------------------
# Layout to GDS, sign-off and hand-off views
# --------------------------------------------------------------------------

LAYOUT      := $(BUILD)/layout
FINAL       := $(LAYOUT)/results/asap7/$(TOP)/base
VIEWS       := $(BUILD)/views
.PHONY: layout feed-points feed-points-case signoff-run signoff-level

layout:
	$(MAKE) synth
	$(MAKE) floorplan place cts grt route power finish LAYOUT_WORK=$(abspath $(LAYOUT)) \
	  LAYOUT_CPUS=$(LAYOUT_CPUS) LAYOUT_CORES=$(LAYOUT_THREADS)

# Rewrites the committed feed points from a layout's grid and fails when
# they change, or when a bump has no strap of its net under it
FEED_DEF ?= $(FINAL)/6_final.def

feed-points:
	python3 scripts/feed_points.py $(FEED_DEF) signoff/feed_points.toml
	git diff --exit-code signoff/feed_points.toml

# A grid whose VDD strap has moved off the bump column at x = 75 um must fail.
feed-points-case:
	@$(call expect_failure,python3 scripts/feed_points.py tests/cases/feed_strap_moved.def \
	  $(BUILD)/feed_points_case.toml,no M9 strap of the net under: VDD bump at (75.0$(comma) 15.0))

# SIGNOFF_ARGS=--record renews runs/signoff.csv from a run that decided
# something.
SIGNOFF_ARGS ?=

signoff-run:
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(LEVEL)

# Rebuilds both levels from a clean checkout, then runs sign-off and the
# project's own checks of the targets that sign-off does not measure.
signoff:
	$(MAKE) -j2 --output-sync=recurse $(addprefix signoff.,$(LEVELS))

signoff.%:
	$(MAKE) -j1 signoff-level LEVEL=$*

signoff-level:
	$(MAKE) layout
	$(MAKE) feed-points
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) check-all || status=1; \
	$(MAKE) check-cases || status=1; \
	exit $$status

# Worst setup path of each budget class at SS, on sign-off's database and
# parasitics of the level
CLASS_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)

.PHONY: path-classes

path-classes: liberty-clock-gates
	CLASS_ODB=$(CLASS_SIGNOFF)/layout/final.odb CLASS_SPEF=$(CLASS_SIGNOFF)/parasitics/SS.spef \
	CLASS_LIBS="$(call timed_libs,SS)" CLASS_SDC=constraints/func.sdc \
	openroad -no_init -no_splash -exit -threads 4 flow/routed_classes.tcl > $(CLASS_SIGNOFF)/path_classes.log 2>&1 || \
	{ tail -5 $(CLASS_SIGNOFF)/path_classes.log; exit 1; }
	grep -E "^(CLASS|FUNCTIONAL)" $(CLASS_SIGNOFF)/path_classes.log | tee $(CLASS_SIGNOFF)/path_classes.txt

# Pictures of the placed and the routed layout for runs/pictures, scaled
# down from the flow's own stage pictures
PICTURE_WIDTH ?= 420

pictures: pictures-units
	mkdir -p runs/pictures
	convert $(LAYOUT)/3_place.png -resize $(PICTURE_WIDTH)x -strip -colors 256 PNG8:runs/pictures/place.png
	convert $(LAYOUT)/6_final.png -resize $(PICTURE_WIDTH)x -strip -colors 256 PNG8:runs/pictures/final.png

# Floorplan of each level, one color a unit, from its routed DEF. A level
# without one fails. The grade builds in build/<level>, and
# PICTURE_DEF_<level> can point a level at another DEF.
PICTURE_LEVELS ?= $(TOP) $(TOP)_1g25
PICTURE_WORK   := build/pictures

picture_def = $(or $(PICTURE_DEF_$(1)),$(if $(filter $(TOP),$(1)),build,build/$(1))/layout/results/asap7/$(TOP)/base/6_final.def)

define picture_units
	$(PYTHON) -B scripts/picture_units.py --def $(call picture_def,$(1)) --lef $(CHECK_LEFS) \
	  --title $(1) --width $(PICTURE_WIDTH) --png $(PICTURE_WORK)/$(1)_units.png
	convert $(PICTURE_WORK)/$(1)_units.png -strip -colors 256 PNG8:runs/pictures/$(1)_units.png

endef

.PHONY: pictures-units

pictures-units:
	mkdir -p runs/pictures $(PICTURE_WORK)
	$(foreach level,$(PICTURE_LEVELS),$(call picture_units,$(level)))

# Every view from the routed layout, then every view's check
VIEW_ARGS    = VIEW_WORK=$(LAYOUT) VIEW_DIR=$(VIEWS)
VIEW_BUILDS  = views-gds views-lef views-netlist views-spef views-timing views-sdc
VIEW_CHECKS  = views-gds-check views-lef-check views-netlist-check views-liberty-check views-sdc-check \
               views-cases views-liberty-check-case views-sdc-check-case

# The grade's abstract is compared with the base level's, so that one is
# built ahead of both levels.
views:
	$(MAKE) views-reference LEVEL=$(TOP)
	$(MAKE) -j2 --output-sync=recurse $(addprefix views.,$(LEVELS))

views.%:
	$(MAKE) -j1 views-level LEVEL=$*

views-reference:
	$(MAKE) views-lef $(VIEW_ARGS)

views-level:
	$(MAKE) -j1 $(VIEW_BUILDS) $(VIEW_ARGS)
	status=0; \
	for check in $(VIEW_CHECKS); do \
	  echo "==== $$check"; $(MAKE) --no-print-directory $$check $(VIEW_ARGS) || status=1; \
	done; \
	ls -l $(VIEWS); exit $$status
