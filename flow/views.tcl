# ===========================================================================
# views.tcl  Hand-off views of the routed block for one corner
# ===========================================================================

# Libraries of this corner only, so that the timing model gets its delays
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name pasubio_rx_$::env(VIEW_CORNER) $::env(VIEW_DIR)/pasubio_rx_$::env(VIEW_CORNER).lib

# Abstract, netlist and parasitics once
if {$::env(VIEW_CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pasubio_rx.lef
    write_verilog $::env(VIEW_DIR)/pasubio_rx.v
}
