# ===========================================================================
# view_netlist.tcl  Verilog netlist of the routed block
# ===========================================================================

read_db $::env(VIEW_ODB)

# Physical-only cells
# Taps, fillers and decaps have no signal pin and no timing arc, so they
# are left out of the netlist that chip timing and simulation read.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
puts "VIEW physical-only masters: [llength $physical]"

write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
