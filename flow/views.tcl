# ===========================================================================
# views.tcl  Timing model of the routed block, one mode and corner
# ===========================================================================

# The timing model writer leaves out set_timing_derate, so the block's own
# derates come from derated copies of the cell libraries instead: the late
# copies for the longest paths and the early ones for the shortest.
suppress_msg 1212 1140
foreach lib $::env(VIEW_LATE_LIBS) {
    read_liberty -max $lib
}
foreach lib $::env(VIEW_EARLY_LIBS) {
    read_liberty -min $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design pasubio_rx

# ---------------------------------------------------------------------------
# Constraints and parasitics, as sign-off reads them
# ---------------------------------------------------------------------------

# A load that the constraints set reaches the nets only with the second read
# of the parasitics.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_FILE)
puts "written $::env(VIEW_FILE)"
