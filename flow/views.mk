# ===========================================================================
# views.mk  Layout, abstract and netlist views with their checks
# ===========================================================================

VIEWS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEW_WORK   ?= $(LEVEL_BUILD)/layout
VIEW_DIR    ?= $(LEVEL_BUILD)/views
VIEW_FINAL   = $(VIEW_WORK)/results/asap7/pasubio_rx/base
VIEW_CHAINS ?= $(VIEW_WORK)/scan_chains.txt
VIEW_CASES   = $(VIEW_DIR)/work/cases
VIEW_CLOCKS  = core_clk ctl_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3
comma       := ,

# Each level's views are named by the level (pasubio_rx_1g25.lef), while
# the cell, macro and module inside are pasubio_rx at every level, so that
# a grade drops into the same instance. A grade's abstract must equal the
# base level's, which make views builds first.
VIEW_REFERENCE ?= $(if $(filter pasubio_rx,$(LEVEL)),,$(VIEWS_ROOT)/build/views/pasubio_rx.lef)

# Technology LEF as the layout flow takes it from the platform
VIEW_TECH    = $$($(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(VIEWS_ROOT)/flow/config.mk \
               print-TECH_LEF | sed -n 's/^TECH_LEF: //p')

.PHONY: views-gds views-lef views-gds-check views-lef-check views-netlist-check \
        views-gds-case views-lef-case views-lef-reference-case views-netlist-case views-cases

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

views-gds:
	mkdir -p $(VIEW_DIR)
	cp $(VIEW_FINAL)/6_final.gds $(VIEW_DIR)/$(LEVEL).gds

views-lef: views-abstract
	$(PYTHON) -B $(VIEWS_ROOT)/scripts/abstract_lef.py --raw $(VIEW_DIR)/work/$(LEVEL)_router.lef \
	  --clocks $(VIEW_CLOCKS) --out $(VIEW_DIR)/$(LEVEL).lef

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

views-gds-check:
	@$(PYTHON) -B $(VIEWS_ROOT)/scripts/check_gds.py --gds $(VIEW_DIR)/$(LEVEL).gds \
	  --netlist $(VIEW_DIR)/$(LEVEL).v --config $(VIEWS_ROOT)/flow/config.mk

views-lef-check:
	@$(PYTHON) -B $(VIEWS_ROOT)/scripts/check_lef.py --lef $(VIEW_DIR)/$(LEVEL).lef --tech $(VIEW_TECH) \
	  --netlist $(VIEW_DIR)/$(LEVEL).v --config $(VIEWS_ROOT)/flow/config.mk --clocks $(VIEW_CLOCKS) \
	  --openroad $(OPENROAD) $(if $(VIEW_REFERENCE),--reference $(VIEW_REFERENCE))

views-netlist-check:
	@$(PYTHON) -B $(VIEWS_ROOT)/scripts/check_netlist.py --netlist $(VIEW_DIR)/$(LEVEL).v --chains $(VIEW_CHAINS)

# ---------------------------------------------------------------------------
# Bad cases, each made from the views above
# ---------------------------------------------------------------------------

views-gds-case:
	@mkdir -p $(VIEW_CASES)
	@$(PYTHON) -B $(CASES)/gds_no_memories.py $(VIEWS_ROOT)/flow/config.mk $(VIEW_CASES)/no_memories.gds
	@$(call expect_failure,$(PYTHON) -B $(VIEWS_ROOT)/scripts/check_gds.py --gds $(VIEW_CASES)/no_memories.gds \
	  --netlist $(VIEW_DIR)/$(LEVEL).v --config $(VIEWS_ROOT)/flow/config.mk,FAIL: 0 instances of fakeregfile_64x64)

views-lef-case:
	@mkdir -p $(VIEW_CASES)
	@$(PYTHON) -B $(CASES)/lef_pin_moved.py $(VIEW_DIR)/$(LEVEL).lef $(VIEW_CASES)/pin_moved.lef
	@$(call expect_failure,$(PYTHON) -B $(VIEWS_ROOT)/scripts/check_lef.py --lef $(VIEW_CASES)/pin_moved.lef \
	  --tech $(VIEW_TECH) --netlist $(VIEW_DIR)/$(LEVEL).v --config $(VIEWS_ROOT)/flow/config.mk \
	  --clocks $(VIEW_CLOCKS) --openroad $(OPENROAD),FAIL: pin pix_valid on the west edge$(comma) expected east)

# pix_valid one M4 track north, still on its edge and layer, so that only
# the comparison with the base level's abstract fails
views-lef-reference-case:
	@mkdir -p $(VIEW_CASES)
	@test -n "$(VIEW_REFERENCE)" || { echo "FAIL: $(LEVEL) is the base level and has no reference abstract"; exit 1; }
	@$(PYTHON) -B $(CASES)/lef_pin_moved.py $(VIEW_DIR)/$(LEVEL).lef $(VIEW_CASES)/pin_shifted.lef 0.048
	@$(call expect_failure,$(PYTHON) -B $(VIEWS_ROOT)/scripts/check_lef.py --lef $(VIEW_CASES)/pin_shifted.lef \
	  --tech $(VIEW_TECH) --netlist $(VIEW_DIR)/$(LEVEL).v --config $(VIEWS_ROOT)/flow/config.mk \
	  --clocks $(VIEW_CLOCKS) --openroad $(OPENROAD) --reference $(VIEW_REFERENCE),FAIL: pin pix_valid shapes differ from the reference)

views-netlist-case:
	@mkdir -p $(VIEW_CASES)
	@$(PYTHON) -B $(CASES)/netlist_latch_bypassed.py $(VIEW_DIR)/$(LEVEL).v $(VIEW_CASES)/latch_bypassed.v
	@$(call expect_failure,$(PYTHON) -B $(VIEWS_ROOT)/scripts/check_netlist.py --netlist $(VIEW_CASES)/latch_bypassed.v \
	  --chains $(VIEW_CHAINS),FAIL: 1 lockup latches are on no chain)

views-netlist-barred-case:
	@mkdir -p $(VIEW_CASES)
	@$(PYTHON) -B $(CASES)/netlist_barred_master.py $(VIEW_DIR)/$(LEVEL).v $(VIEW_CASES)/barred_master.v
	@$(call expect_failure,$(PYTHON) -B $(VIEWS_ROOT)/scripts/check_netlist.py --netlist $(VIEW_CASES)/barred_master.v \
	  --chains $(VIEW_CHAINS),FAIL: 1 instances of barred masters outside their roles: 1 INVxp33_ASAP7_75t_R)

VIEW_CASE_TARGETS = views-gds-case views-lef-case $(if $(VIEW_REFERENCE),views-lef-reference-case) views-netlist-case \
                    views-netlist-barred-case

views-cases:
	@status=0; for case in $(VIEW_CASE_TARGETS); do \
	  echo "==== $$case"; $(MAKE) --no-print-directory $$case || status=1; done; exit $$status
