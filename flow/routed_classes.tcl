# ===========================================================================
# routed_classes.tcl  Budget classes of a routed level at one corner
# ===========================================================================

# Sign-off's database and parasitics of the level, timed as sign-off times
# them: functional mode, propagated clocks, one corner loaded.
foreach lib $::env(CLASS_LIBS) { read_liberty $lib }
read_db $::env(CLASS_ODB)
read_spef $::env(CLASS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes "" 3000
