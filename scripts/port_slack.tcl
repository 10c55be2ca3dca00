# ===========================================================================
# port_slack.tcl  Worst setup and hold slack at each port
# ===========================================================================

# Interfaces by port name; scan_en and test_mode are held by case analysis
proc port_interface {name} {
    switch -glob -- $name {
        phy_lane*  { return phy_lane }
        pix_*      -
        desc_*     { return pix_desc }
        axi_*      -
        sb_*       { return axi_sb }
        scan_in*   -
        scan_out*  { return scan }
    }
    return ""
}

# Slack and whether the path passes a memory, whose view is typical only
proc worst_slack {side direction port} {
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    set memory 0
    foreach path [find_timing_paths $where $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set memory [path_has_memory $path]
        }
    }
    return [list $worst $memory]
}

proc path_has_memory {path} {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        if {[string match fake* [get_property [$pin instance] ref_name]]} { return 1 }
    }
    return 0
}

# One line a port and side: PORT interface direction side name slack_ps,
# with "none" where no path is timed from or to the port.
proc report_port_slacks {} {
    set count 0
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        set interface [port_interface $port]
        if {$interface eq ""} continue
        set direction [get_property [get_ports $port] direction]
        foreach side {max min} {
            lassign [worst_slack $side $direction [get_ports $port]] slack memory
            if {$slack eq ""} { set slack none } else { set slack [format %.2f $slack] }
            puts "PORT $interface $direction $side $port $slack"
            if {$memory} { puts "MEMORY $port $side" }
            incr count
        }
    }
    puts "PORTS $count"
}
