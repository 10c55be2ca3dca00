# ===========================================================================
# views.mk  Layout, abstract and netlist views with their checks
# ===========================================================================

VIEWS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEW_WORK   ?= build/layout
VIEW_DIR    ?= build/views
VIEW_FINAL   = $(VIEW_WORK)/results/asap7/pasubio_rx/base
VIEW_CLOCKS  = core_clk ctl_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3

# Technology LEF as the layout flow takes it from the platform
VIEW_TECH    = $$($(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(VIEWS_ROOT)/flow/config.mk \
               print-TECH_LEF | sed -n 's/^TECH_LEF: //p')

.PHONY: views-lef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

views-lef: views-abstract
	$(PYTHON) -B $(VIEWS_ROOT)/scripts/abstract_lef.py --raw $(VIEW_DIR)/work/pasubio_rx_router.lef \
	  --tech $(VIEW_TECH) --clocks $(VIEW_CLOCKS) --out $(VIEW_DIR)/pasubio_rx.lef
