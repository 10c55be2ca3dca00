# ===========================================================================
# flow.mk  Layout targets from floorplan to GDS
# ===========================================================================

LAYOUT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_ROOT    := $(abspath $(LAYOUT_DIR)/..)

LAYOUT_WORK    ?= $(LAYOUT_ROOT)/$(LEVEL_BUILD)/layout
LAYOUT_CORES   ?= 6
LAYOUT_CPUS    ?= 0-5
LAYOUT_ARGS    ?=
LAYOUT_RESULTS  = $(LAYOUT_WORK)/results/asap7/pasubio_rx/base
LAYOUT_SDC_DIR ?= $(LAYOUT_ROOT)/constraints

# The runner and its script command come from the tools' make include.
LAYOUT_MAKE     = taskset -c $(LAYOUT_CPUS) $(MAKE) --no-print-directory \
                  -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(LAYOUT_DIR)/config.mk \
                  WORK_HOME=$(LAYOUT_WORK) \
                  OPENROAD_EXE=$(PNR_EXE) \
                  NUM_CORES=$(LAYOUT_CORES) \
                  $(LAYOUT_ARGS)

# The netlist is copied in, not synthesized, so its stamps are kept from
# forcing every stage again.
LAYOUT_KEEP     = -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts grt route power finish floorplan-check floorplan-check-case scan-check-case \
        layout-runner layout-constraints

layout-runner:
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set: include the tools' make file"; exit 1; }
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# The flow reads a copy of the SDC from its results folder, so the files
# that the SDC sources are copied beside it.
layout-constraints:
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_SDC_DIR)/*.sdc $(LAYOUT_RESULTS)/

floorplan: layout-runner layout-constraints
	$(LAYOUT_MAKE) floorplan
	$(call stage_def,2_floorplan)

place: layout-runner layout-constraints
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) place
	$(call stage_def,2_floorplan)
	$(call stage_def,3_3_place_gp)
	$(call stage_def,3_4_place_resized)
	$(call stage_def,3_place)
	$(call stage_report,3_place,none)

cts: layout-runner
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) cts
	$(call stage_def,4_cts)
	$(call stage_report,4_cts,placed)

grt: layout-runner
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) grt
	$(call stage_def,5_1_grt)
	$(call stage_report,5_1_grt,global)

# Detailed routing, antenna repair and filler cells
route: layout-runner
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) route
	$(call stage_def,5_2_route)
	$(call stage_def,5_route)
	$(call stage_report,5_route,routed)

# Threshold swaps, downsizing, incremental route and timing repair on the
# routed design. The finish stage reads 5_route.odb, so the recovered
# design is copied over it and the routed one is kept as
# 5_route_unrecovered.odb. Both come from 5_3_fillcell.odb, which every new
# route writes, so the stage runs again after a route and finish after it.
POWER_LOG = $(LAYOUT_WORK)/logs/asap7/pasubio_rx/base/5_3_power.log

power: layout-runner $(LAYOUT_RESULTS)/5_3_power.odb
	cat $(LAYOUT_WORK)/reports/asap7/pasubio_rx/base/5_3_power.txt
	$(call stage_def,5_3_power)
	$(call stage_report,5_3_power,routed)

$(LAYOUT_RESULTS)/5_route_unrecovered.odb: $(LAYOUT_RESULTS)/5_3_fillcell.odb
	cp $< $@

$(LAYOUT_RESULTS)/5_3_power.odb: $(LAYOUT_RESULTS)/5_route_unrecovered.odb $(LAYOUT_DIR)/power_recovery.tcl \
                                 $(LAYOUT_DIR)/config.mk | layout-runner
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) run RUN_SCRIPT=$(LAYOUT_DIR)/power_recovery.tcl \
	  RUN_LOG_NAME_STEM=5_3_power CORNERS="slow typical fast" > /dev/null || \
	  { tail -20 $(POWER_LOG); exit 1; }
	cp $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/5_3_power.sdc
	cp $@ $(LAYOUT_RESULTS)/5_route.odb

# Final report and GDS. The platform has no metal fill rules, so the fill
# step only copies the routed design.
finish: layout-runner
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) finish
	$(call stage_def,6_1_fill)
	$(call stage_report,6_final,routed)

stage_def = cd $(LAYOUT_WORK) && RESULTS_DIR=$(LAYOUT_RESULTS) STAGE=$(1) \
            taskset -c $(LAYOUT_CPUS) $(PNR_RUN) $(LAYOUT_DIR)/stage_def.tcl > /dev/null

# Slack by clock at the slow, typical and fast corners, clock arrival and
# size in reports/.../STAGE_summary.txt, and a picture as $(LAYOUT_WORK)/STAGE.png
stage_report = $(LAYOUT_MAKE) $(LAYOUT_KEEP) run RUN_SCRIPT=$(LAYOUT_DIR)/stage_report.tcl \
               RUN_LOG_NAME_STEM=$(1)_summary REPORT_STAGE=$(1) REPORT_WIRING=$(2) \
               CORNERS="slow typical fast" > /dev/null && \
               cat $(LAYOUT_WORK)/reports/asap7/pasubio_rx/base/$(1)_summary.txt && \
               cd $(LAYOUT_WORK) && QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_RESULTS)/$(1).def \
               IMAGE_PNG=$(LAYOUT_WORK)/$(1).png taskset -c $(LAYOUT_CPUS) \
               openroad -exit -no_splash $(LAYOUT_DIR)/stage_image.tcl > /dev/null

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------

floorplan-check:
	python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py \
	  --def $(LAYOUT_RESULTS)/3_place.def \
	  --start-def $(LAYOUT_RESULTS)/2_floorplan.def \
	  --config $(LAYOUT_DIR)/config.mk

# A floorplan with a mirrored memory must fail the check, on that memory.
floorplan-check-case:
	@out="$$(python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py --only macros \
	  --def $(LAYOUT_ROOT)/tests/cases/floorplan_bad_orient.def \
	  --config $(LAYOUT_DIR)/config.mk 2>&1)"; status=$$?; echo "$$out"; \
	test $$status -ne 0 && echo "$$out" | grep -q "u_fifo2.u_mem_hi.u_macro orientation N, expected FN"

# Chains through a functional gate or with a latch after a synchronizer
# first stage must fail the scan check, on those two chains.
scan-check-case:
	@out="$$(python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py --only scan \
	  --def $(LAYOUT_ROOT)/tests/cases/scan_broken_chain.def \
	  --config $(LAYOUT_DIR)/config.mk 2>&1)"; status=$$?; echo "$$out"; \
	test $$status -ne 0 && \
	echo "$$out" | grep -q "chain 5 traced back from scan_out\[5\] stops at u_logic_nand" && \
	echo "$$out" | grep -q "synchronizer stage u_rst.stage1 shifts into scan_lockup_7"
