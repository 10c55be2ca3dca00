# ==========================================================================
# Makefile  Pasubio-RX build, checks and hand-off views
# ==========================================================================

TOP     := pasubio_rx
CONFIG  := signoff/$(TOP).toml
BUILD   := build
JOBS    ?= 8

.PHONY: all bench mutants coverage model ci signoff views clean

all: bench

# --------------------------------------------------------------------------
# Tool bindings, flow and protocol models
# --------------------------------------------------------------------------

include tools/tools.mk
include tools/pnr.mk
-include flow/flow.mk
-include model/murphi/model.mk
include scripts/checks.mk

# --------------------------------------------------------------------------
# Function
# --------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out $(BUILD)/signoff/coverage

# --------------------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------------------

CI_LAYOUT  := $(BUILD)/ci/layout
CI_PLACED  := $(CI_LAYOUT)/results/asap7/$(TOP)/base
CI_CHECKS  := lock,design,bench,mutants

.PHONY: ci-function ci-layout ci-equiv ci-early ci-floorplan

ci: ci-function ci-layout ci-equiv ci-early ci-floorplan

ci-function:
	signoff run $(CONFIG) --only $(CI_CHECKS) -j $(JOBS) --out $(BUILD)/ci/function

ci-layout:
	rm -rf $(CI_LAYOUT)
	$(MAKE) synth
	$(MAKE) floorplan place LAYOUT_WORK=$(abspath $(CI_LAYOUT))
	$(MAKE) gate GATE_WORK=$(CI_LAYOUT)
	$(MAKE) gate-case GATE_WORK=$(CI_LAYOUT)
	$(MAKE) place-report PLACE_WORK=$(CI_LAYOUT)

ci-equiv:
	$(MAKE) stage-netlist NETLIST_WORK=$(CI_LAYOUT)
	$(MAKE) eqcheck EQUIV_NETLIST=$(CI_PLACED)/3_place.v EQUIV_SCAN=1 \
	  SYNTH_VT="LVT RVT SLVT" EQUIV_DIR=$(BUILD)/ci/eqcheck

ci-early:
	signoff run $(CONFIG) --early $(CI_PLACED)/3_place.def -j $(JOBS) --out $(BUILD)/ci/early

ci-floorplan:
	$(MAKE) floorplan-check LAYOUT_WORK=$(abspath $(CI_LAYOUT))
	$(MAKE) floorplan-check-case
