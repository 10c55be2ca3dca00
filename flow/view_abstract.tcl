# ===========================================================================
# view_abstract.tcl  LEF abstract of the routed block
# ===========================================================================

read_db $::env(VIEW_ODB)

# Every used layer closed over the die. The obstructions are redrawn on
# M1 to M9 alone and the clock ports marked by scripts/abstract_lef.py.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)
