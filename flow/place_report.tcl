# ===========================================================================
# place_report.tcl  Slow-corner slack and size of a placed stage
# ===========================================================================

# Libraries and layout
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Cells and utilization
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set standard 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr standard
    }
}
puts [format "FIGURE cells %d standard_cells %d utilization_pct %.2f core_um2 %.1f" \
    $cells $standard [expr {100.0 * $area / $core_area}] $core_area]

# Worst setup slack per clock
foreach clock {core_clk ctl_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    set paths  [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1]
    set period [get_property [get_clocks $clock] period]
    if {[llength $paths]} {
        set slack [get_property [lindex $paths 0] slack]
        puts [format "FIGURE setup_slack %-10s %8.1f ps %5.1f%% of %g" \
            $clock $slack [expr {100.0 * $slack / $period}] $period]
    }
}

# Ten worst core_clk endpoints
set paths [find_timing_paths -path_group core_clk -path_delay max -corner slow \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
    puts [format "PATH %8.1f %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# Worst path of each budget class
source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes slow 3000
