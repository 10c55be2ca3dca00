# ===========================================================================
# route_repair.tcl  Repair on the global routes, hold apart
# ===========================================================================

# The flow's own repair on the global routes is skipped (see
# global_route.tcl), because it repairs setup and hold in one call and
# would free the delay cells for both. This is the same sequence with the
# delay cells freed for hold repair alone, as after the tree.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set reports    $::env(REPORTS_DIR)

# Slew and capacitance
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_post_repair_design.rpt

# Setup, then hold
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
unset_dont_use $hold_cells
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_post_repair_timing.rpt

# Guides for the detailed router, written again after the repair
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
