# ===========================================================================
# gate.tcl  Stop the flow on open constraints, macros or supplies
# ===========================================================================

# Libraries, layout and constraints
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(GATE_ODB)
read_sdc $::env(GATE_SDC)

set failures 0

# Constraints
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    puts "GATE FAIL constraints: check_setup found unconstrained or unclocked paths"
    incr failures
}

# Macros inside the core, on the grid and apart
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "GATE FAIL macro $name is not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "GATE FAIL macro $name lies outside the core"
        incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "GATE FAIL macro $name is off the manufacturing grid"
        incr failures
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "GATE FAIL macros $name and $other_name overlap"
            incr failures
        }
    }
    lappend boxes [list $name $box]
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
    puts "GATE FAIL placement: $message"
    incr failures
}

# Supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "GATE FAIL supply $net: $message"
        incr failures
    }
}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
            puts "GATE FAIL supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
            incr failures
        }
    }
}

if {$failures} {
    puts "GATE FAIL $failures findings"
    exit 1
}
puts "GATE PASS"
