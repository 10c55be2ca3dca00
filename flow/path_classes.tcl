# ===========================================================================
# path_classes.tcl  Worst setup path of each timing budget class
# ===========================================================================

# Classes of the speed grade's budget table, and the worst functional data
# path of each clock, which leaves out the scan ports and the scan-in pins
# that the scan cells time whatever scan_en is.
proc path_class {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set from  [get_full_name $start]
    set to    [get_full_name $end]
    set launch  [get_property [get_property $path startpoint_clock] full_name]
    set capture [get_property [get_property $path endpoint_clock] full_name]
    if {[string match scan_in* $from] || [string match scan_out* $to]} { return scan_port }
    if {[string match */SI $to]} { return scan_chain }
    if {[string match scan_lockup* $to] || [string match scan_lockup* $from]} { return scan_chain }
    if {$from in {pix_ready desc_ready}} { return east_input }
    if {[string match axi_* $from] || [string match sb_* $from]} { return south_input }
    if {[string match axi_* $to] || [string match sb_* $to]} { return south_output }
    if {[string match pix_* $to] || [string match desc_* $to]} { return east_output }
    if {[string match *_rst_n* $from]} { return reset_port }
    if {[string match u_fifo*.u_sync_write.stage2* $from] && [string match u_deskew.* $to]} { return pointer_decode }
    if {$launch eq "core_clk" && $capture eq "ctl_clk"} { return core_to_ctl }
    if {$launch eq "ctl_clk" && $capture eq "core_clk"} { return ctl_to_core }
    if {$launch ne $capture} { return crossing }
    return ${capture}_registers
}

proc report_path_classes {corner count} {
    foreach group {core_clk ctl_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
        set options [list -path_group $group -path_delay max -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack]
        if {$corner ne ""} {
            lappend options -corner $corner
        }
        set paths [find_timing_paths {*}$options]
        if {![llength $paths]} {
            error "no setup path in group $group"
        }
        set seen {}
        set functional ""
        foreach path $paths {
            set class [path_class $path]
            if {$functional eq "" && $class ni {scan_port scan_chain}} {
                set functional $path
            }
            if {[dict exists $seen $class]} { continue }
            dict set seen $class 1
            puts [format "CLASS %-10s %-16s %8.1f %s -> %s" $group $class \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
        if {$functional eq ""} {
            error "no functional data path among the $count worst of $group"
        }
        puts [format "FUNCTIONAL %-10s %8.1f %s -> %s" $group [get_property $functional slack] \
            [get_full_name [get_property $functional startpoint]] \
            [get_full_name [get_property $functional endpoint]]]
    }
}
