# ===========================================================================
# stage_def.tcl  DEF copy of one saved stage
# ===========================================================================

read_db  $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
