# ===========================================================================
# pnr.mk  Place-and-route runner for the layout flow
# ===========================================================================

PNR_EXE ?= /usr/local/bin/laypnr
PNR_RUN  = $(PNR_EXE) -exit -no_init

# ---------------------------------------------------------------------------
# Placement report
# ---------------------------------------------------------------------------

PLACE_STAGE ?= 3_place
PLACE_WORK  ?= $(LEVEL_BUILD)/layout

.PHONY: place-report

place-report:
	cd $(CURDIR) && \
	SLOW_LIBS="$$($(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	FAST_LIBS="$$($(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
	STAGE_ODB=$(PLACE_WORK)/results/asap7/pasubio_rx/base/$(PLACE_STAGE).odb \
	STAGE_SDC=$(PLACE_WORK)/results/asap7/pasubio_rx/base/3_place.sdc \
	$(PNR_RUN) flow/place_report.tcl 2>&1 | grep -E "^(FIGURE|PATH|CLASS|FUNCTIONAL)|ERROR" | tee $(PLACE_WORK)/$(PLACE_STAGE)_report.txt

# ---------------------------------------------------------------------------
# Gate after placement
# ---------------------------------------------------------------------------

# Fails on open constraints, a constraint that matches nothing, an illegal
# macro or an unconnected supply pin.
GATE_STAGE ?= 3_place
GATE_WORK  ?= $(LEVEL_BUILD)/layout
GATE_SDC   ?= constraints/flow.sdc

.PHONY: gate

gate:
	cd $(CURDIR) && \
	SLOW_LIBS="$$($(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	GATE_ODB=$(GATE_WORK)/results/asap7/pasubio_rx/base/$(GATE_STAGE).odb \
	GATE_SDC=$(GATE_SDC) \
	$(PNR_RUN) flow/gate.tcl > $(GATE_WORK)/gate.log 2>&1; status=$$?; \
	grep -E "GATE|STA-0366|STA-0367|not found" $(GATE_WORK)/gate.log; \
	if grep -q -E "STA-036[0-9].*not found" $(GATE_WORK)/gate.log; then echo "GATE FAIL a constraint matches nothing"; exit 1; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Netlist of a saved stage
# ---------------------------------------------------------------------------

NETLIST_STAGE ?= 3_place
NETLIST_WORK  ?= $(LEVEL_BUILD)/layout

.PHONY: stage-netlist

stage-netlist:
	RESULTS_DIR=$(NETLIST_WORK)/results/asap7/pasubio_rx/base STAGE=$(NETLIST_STAGE) \
	$(PNR_RUN) flow/stage_netlist.tcl > $(NETLIST_WORK)/$(NETLIST_STAGE)_netlist.log 2>&1
	test -s $(NETLIST_WORK)/results/asap7/pasubio_rx/base/$(NETLIST_STAGE).v

# The gate must fail on a constraint that matches nothing.
.PHONY: gate-case

gate-case:
	@if $(MAKE) -s gate GATE_SDC=tests/cases/gate_unmatched.sdc GATE_WORK=$(GATE_WORK); then \
	  echo "gate passed a constraint that matches nothing"; exit 1; \
	else echo "gate failed on the unmatched constraint, as it must"; fi

# ---------------------------------------------------------------------------
# Clock-tree step
# ---------------------------------------------------------------------------

# The layout's hook builds the trees, so the flow's own call keeps them.
# The builder spends skew on timing unless it is bounded, and the trees
# take no inverters.
export CTS_ARGS        = -keep_tree
export CLOCK_TREE_ARGS = -max_skew 40 -no_inverters

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# One session a corner and mode, so that each timing model gets its own
# corner's delays. The cell libraries are those that sign-off reads.
VIEW_WORK ?= $(LEVEL_BUILD)/layout
VIEW_DIR  ?= $(LEVEL_BUILD)/views
VIEW_BASE  = $(VIEW_WORK)/results/asap7/pasubio_rx/base

# The session writes one model, and liberty_model_pair.py derives the late
# and early pair of the hand-off from it.
VIEW_MODELS = $(VIEW_DIR)/work/models

view_session = VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SDC=$(3) VIEW_LIBS="$(strip $(call timed_libs,$(1)))" \
               VIEW_ODB=$(VIEW_BASE)/6_final.odb VIEW_SPEF=$(VIEW_SPEF) VIEW_DIR=$(VIEW_MODELS) VIEW_LIBRARY=$(4) \
               $(PNR_RUN) -threads 3 flow/views.tcl > $(VIEW_DIR)/views_$(2)_$(1).log 2>&1 || \
               { tail -5 $(VIEW_DIR)/views_$(2)_$(1).log; exit 1; }; \
               $(PYTHON) -B scripts/liberty_model_pair.py --model $(VIEW_MODELS)/$(4).lib \
                 --late $(VIEW_DIR)/$(4).lib --early $(VIEW_DIR)/$(4)_early.lib

.PHONY: views-timing

views-timing: liberty-clock-gates
	mkdir -p $(VIEW_MODELS)
	$(call view_session,SS,func,constraints/views.sdc,$(LEVEL)_SS)
	$(call view_session,TT,func,constraints/views.sdc,$(LEVEL)_TT)
	$(call view_session,FF,func,constraints/views.sdc,$(LEVEL)_FF)
	$(call view_session,SS,shift,constraints/views_shift.sdc,$(LEVEL)_shift_SS)
	$(call view_session,TT,shift,constraints/views_shift.sdc,$(LEVEL)_shift_TT)
	$(call view_session,FF,shift,constraints/views_shift.sdc,$(LEVEL)_shift_FF)
	ls $(foreach corner,SS TT FF,$(foreach name,$(LEVEL)_$(corner) $(LEVEL)_shift_$(corner),$(VIEW_DIR)/$(name).lib $(VIEW_DIR)/$(name)_early.lib))

# ---------------------------------------------------------------------------
# DEF of the routed database for the open extractor and timer
# ---------------------------------------------------------------------------

VIEWS_EXPORT_ODB ?= $(LEVEL_BUILD)/layout/results/asap7/pasubio_rx/base/6_final.odb
VIEWS_EXPORT_DEF ?= $(LEVEL_BUILD)/views_work/$(LEVEL).def

.PHONY: views-export

views-export:
	mkdir -p $(dir $(VIEWS_EXPORT_DEF))
	VIEW_ODB=$(VIEWS_EXPORT_ODB) VIEW_DEF=$(VIEWS_EXPORT_DEF) \
	$(PNR_RUN) flow/views_export.tcl > $(VIEWS_EXPORT_DEF:.def=_export.log) 2>&1
	test -s $(VIEWS_EXPORT_DEF)

# Abstract as the router writes it, finished by the views' own step, and the
# routed netlist without physical-only cells
VIEW_SCRATCH = $(VIEW_DIR)/work

.PHONY: views-abstract views-netlist

views-abstract:
	mkdir -p $(VIEW_SCRATCH)
	VIEW_ODB=$(VIEW_BASE)/6_final.odb VIEW_ABSTRACT=$(VIEW_SCRATCH)/$(LEVEL)_router.lef \
	$(PNR_RUN) flow/view_abstract.tcl > $(VIEW_SCRATCH)/view_abstract.log 2>&1
	test -s $(VIEW_SCRATCH)/$(LEVEL)_router.lef

views-netlist:
	mkdir -p $(VIEW_SCRATCH)
	VIEW_ODB=$(VIEW_BASE)/6_final.odb VIEW_NETLIST=$(VIEW_DIR)/$(LEVEL).v \
	$(PNR_RUN) flow/view_netlist.tcl > $(VIEW_SCRATCH)/view_netlist.log 2>&1
	test -s $(VIEW_DIR)/$(LEVEL).v
