# ===========================================================================
# views_export.tcl  DEF of the routed block for the open timer
# ===========================================================================

read_db $::env(VIEW_ODB)
write_def $::env(VIEW_DEF)
