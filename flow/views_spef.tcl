# ===========================================================================
# views_spef.tcl  Hand-off parasitics of the routed block
# ===========================================================================

foreach lef $::env(SPEF_LEFS) {
    read_lef $lef
}
read_def $::env(SPEF_DEF)

# ===========================================================================
# Via resistance
# ===========================================================================

# The extractor takes a via's resistance from its cut layer, which the
# technology LEF leaves at zero. The platform's RC file gives it per cut in
# the Liberty unit (kilohm), and the cut layer holds ohms.
set tech [ord::get_db_tech]
set rc_file [open $::env(SPEF_RC)]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        set ohms [expr {round($kilohms * 1e6) / 1000.0}]
        [$tech findLayer $via] setResistance $ohms
        puts "via $via $ohms ohm"
    }
}
close $rc_file

# ===========================================================================
# Extraction
# ===========================================================================

# The platform has one rules file, so one corner serves every timing view.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(SPEF_RULES)
write_spef $::env(SPEF_OUT)

# ===========================================================================
# Netlist for the timer
# ===========================================================================

# Fill, decap and tap cells have no signal pin and no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(SPEF_NETLIST)
