# ============================================================================
# tools.mk  Tool bindings, synthesis and equivalence targets
# ============================================================================

TOP    ?= pasubio_rx
BUILD  ?= build

# ============================================================================
# Tools
# ============================================================================

SYNTH        := gatesyn
PNR_EXE      := /usr/local/bin/laypnr
SIM          := poppy
EQUIV        := eqcheck
OPENROAD_EXE := $(PNR_EXE)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_RTL     ?= rtl/rx_pkg.sv $(filter-out rtl/rx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC     ?= constraints/flow.sdc
SYNTH_VT      ?= LVT RVT
SYNTH_PARAMS  ?=
SYNTH_KEEP    ?=
SYNTH_THREADS ?= 4

SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_RTL="$(SYNTH_RTL)" \
            SYNTH_SDC=$(SYNTH_SDC) SYNTH_VT="$(SYNTH_VT)" SYNTH_PARAMS="$(SYNTH_PARAMS)" \
            SYNTH_KEEP="$(SYNTH_KEEP)" SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: synth eqcheck FORCE

# Targets that the main Makefile runs by their step's name
EQUIV_STEP := eqcheck

synth: $(SYNTH_DIR)/$(TOP).v

# A change of settings on the command line also starts a new run.
SYNTH_SETTINGS = $(SYNTH_VT) / $(SYNTH_PARAMS) / $(SYNTH_KEEP)

$(SYNTH_DIR)/settings.txt: FORCE
	mkdir -p $(SYNTH_DIR)
	echo "$(SYNTH_SETTINGS)" | cmp -s - $@ || echo "$(SYNTH_SETTINGS)" > $@

$(SYNTH_DIR)/$(TOP).v: tools/synth.tcl $(SYNTH_RTL) $(wildcard constraints/*.sdc) $(SYNTH_DIR)/settings.txt
	$(SYNTH_ENV) $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/results.txt

# ============================================================================
# Equivalence
# ============================================================================

# EQUIV_SCAN=1 holds scan_en low and drops scan_out from both designs, for a
# netlist with stitched chains.
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_STAGES  ?= $(SYNTH_DIR)/stages
EQUIV_DIR     ?= $(BUILD)/eqcheck
EQUIV_SCAN    ?= 0
EQUIV_WALL_S  ?= 3600

eqcheck:
	$(SYNTH_ENV) SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_STAGES=$(EQUIV_STAGES) \
	EQUIV_DIR=$(EQUIV_DIR) EQUIV_SCAN=$(EQUIV_SCAN) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	bash tools/eqcheck.sh
