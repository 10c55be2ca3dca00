# ===========================================================================
# pnr.mk  Place-and-route runner for the layout flow
# ===========================================================================

PNR_EXE ?= /usr/local/bin/laypnr
PNR_RUN  = $(PNR_EXE) -exit -no_init

# ---------------------------------------------------------------------------
# Placement report
# ---------------------------------------------------------------------------

PLACE_STAGE ?= 3_place
PLACE_WORK  ?= build/layout

.PHONY: place-report

place-report:
	cd $(CURDIR) && \
	SLOW_LIBS="$$($(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	FAST_LIBS="$$($(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
	STAGE_ODB=$(PLACE_WORK)/results/asap7/pasubio_rx/base/$(PLACE_STAGE).odb \
	STAGE_SDC=$(PLACE_WORK)/results/asap7/pasubio_rx/base/3_place.sdc \
	$(PNR_RUN) flow/place_report.tcl 2>&1 | grep -E "^(FIGURE|PATH)|ERROR" | tee $(PLACE_WORK)/$(PLACE_STAGE)_report.txt
