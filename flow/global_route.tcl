# ===========================================================================
# global_route.tcl  Routing capacity and cells for repair on routes
# ===========================================================================

# Every lane net bound for a high half and every core net bound for a low
# half crosses the memory column, where M6 is the only horizontal layer
# above the memories' M1 to M4 blockage. The router's default reserve on
# M6 left about 50 tracks of overflow over the column, on tracks that are
# free, so M6 keeps a smaller reserve. The other layers keep theirs.
set_global_routing_layer_adjustment M6 0.10

# ---------------------------------------------------------------------------
# Delay cells for hold repair
# ---------------------------------------------------------------------------

# The flow bars its list of cells again ahead of its repair on the global
# routes, so the list is written out by name without the delay cells,
# which hold repair is to use here as after the tree.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    set name [get_name $cell]
    if {![regexp {^HB[1-4]xp67_ASAP7_75t_R$} $name]} {
      lappend barred $name
    }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
