# ===========================================================================
# cell_bar.tcl  Barred cells ahead of the floorplan's repair
# ===========================================================================

# The floorplan stage repairs timing before it bars any cell, and that
# repair took about 3,400 cells of the barred xp sizes into the layouts of
# release 1.4. A bar holds only for the stage that sets it.
set_dont_use $::env(DONT_USE_CELLS)
