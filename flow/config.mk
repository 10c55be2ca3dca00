# ===========================================================================
# config.mk  Pasubio-RX layout settings for ASAP7
# ===========================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR   = $(FLOW_HOME)/platforms/asap7

include $(FLOW_DIR)/level.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME            = pasubio_rx
export DESIGN_NICKNAME        = pasubio_rx
export PLATFORM               = asap7

export SYNTH_NETLIST_FILES    = $(ROOT_DIR)/$(LEVEL_BUILD)/synth/pasubio_rx.v
export SDC_FILE               = $(ROOT_DIR)/constraints/flow.sdc

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast

export ADDITIONAL_LEFS        = $(KIT_DIR)/lef/fakeregfile_64x64.lef \
                                $(KIT_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS        = $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                                $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib

export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The memories have no layout of their own.
export GDS_ALLOW_EMPTY        = fake.*

# The platform sets this list after the design does, so it is overridden.
# DFFHQx4 is barred because it has no scan twin. HB1xp67 to HB4xp67 stay
# barred by *xp* until hold repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# M8 and M9 carry power only. Signals route from M2 up, as on stock ASAP7
# blocks: the router reaches cell pins by VIA12 but draws no M1 wires. An
# M1 wire that the router lays against a pin merges with the pin's M1 over
# the pin's V0, which the router cannot see (its technology has no V0), and
# the merged M1 is then wider than the V0 on every side (rule V0.M1.AUX.3
# of the layout deck; runs r25 and r26).
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Sized for 54% at the start of placement with every flip-flop counted as
# its scan cell, by scripts/size_die.py on the netlist at 29 search offsets:
# 43,222 cells, 2,575 um2 of memories and about 140 um2 of taps over a core
# of 112.050 x 145.530 um. The die is 1.3 times as tall as it is wide.
export DIE_AREA               = 0 0 114.210 148.473
export CORE_AREA              = 1.080 1.350 113.130 146.880

# Memory column of the lane pairs
export MEMORY_WEST_FACE       = 62.0
export MEMORY_PAIR_GAP        = 9.0
export MEMORY_HALO            = 1.0
export MACRO_ROWS_HALO_X      = 1.0
export MACRO_ROWS_HALO_Y      = 1.0

# Memories, keep-outs and regions are set with the outline, and pins at the
# end of the floorplan. A footprint script also makes the flow skip its own
# pin placer, which would move those pins again.
export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/cell_bar.tcl
export FOOTPRINT_TCL          = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS         = $(FLOW_DIR)/pins.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The pins are placed with the floorplan, so the flow skips its placement
# without pins, and the chains are stitched after the timing-driven one.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAIN_FILE        = $(WORK_HOME)/scan_chains.txt

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The trees are built by the hook before the flow's own step, which then
# keeps them (its arguments come with the runner).
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl

# Repair runs after the constraints are read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export LAYOUT_SDC             = $(ROOT_DIR)/constraints/flow.sdc
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15

# Slew is repaired against estimated wires, and a routed scan-in net came
# out 5% over the limit (0.3375 ns against 0.32 at SS), so repair keeps a
# 10% margin on slew.
export SLEW_MARGIN            = 10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_repair.tcl

# ---------------------------------------------------------------------------
# Power recovery
# ---------------------------------------------------------------------------

# Slack in ps that threshold swaps and downsizing must leave on the routed
# layout. Setup keeps 40 ps at the slow corner, about 5% of the grade's
# core period, because the stage's extraction and sign-off's may differ by
# a few ps and the swaps bring many paths down to the margin at once. Hold
# keeps 10 ps at the fast corner, below the 11.3 to 12.0 ps that the routed
# layouts of release 1.3 hold there, so that the stage does not pad paths
# that already met hold at sign-off. The same hold margin applies in shift
# mode, whose constraints the stage reads for its last repair.
export POWER_SETUP_MARGIN_SLOW = 40
export POWER_HOLD_MARGIN_FAST  = 10
export SHIFT_SDC               = $(ROOT_DIR)/constraints/shift.sdc

# Threshold flavours by name suffix, lowest first, and cells swapped in one
# set before the timing is checked
export POWER_VT_ORDER          = SL L R
export POWER_SWAP_CHUNK        = 500

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/layer_rc.tcl
