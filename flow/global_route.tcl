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
# Repair on the routes
# ---------------------------------------------------------------------------

# The flow's repair here takes setup and hold in one call under one list
# of barred cells, so either the delay cells are barred from hold repair or
# setup repair may use them. The repair is done by route_repair.tcl after
# the routes instead, with the whole list barred and the delay cells freed
# for hold repair alone.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
