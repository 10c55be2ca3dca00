# ===========================================================================
# stage_netlist.tcl  Verilog netlist of one saved stage
# ===========================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# Taps carry no logic and have no timing view
set taps {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[string match TAPCELL* [$cell getName]]} {
            lappend taps [$cell getName]
        }
    }
}
write_verilog -remove_cells $taps $::env(RESULTS_DIR)/$::env(STAGE).v
