# ===========================================================================
# post_cts.tcl  Port budgets on the built tree, then timing repair
# ===========================================================================

# Port delays count from the mean clock arrival once the tree is built, so
# the constraints are read again. Reading them makes the clocks ideal.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------

# Lockup latches keep their size. They are held only now, because the
# tree builder stops at a sink under dont_touch.
set_dont_touch [get_cells scan_lockup_*]

# The delay cells are barred by the platform's list and are freed for hold
# repair alone, because they give the most delay for their area.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

repair_timing_helper -setup

unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
