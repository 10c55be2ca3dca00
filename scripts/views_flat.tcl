# ===========================================================================
# views_flat.tcl  Port slack of the routed block, flat, one corner
# ===========================================================================

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach path [concat $::env(VIEW_NETLIST) $::env(VIEW_SPEF) $::env(VIEW_SDC) $::env(VIEW_LIBS)] {
    if {![file isfile $path]} { fail "input not found: $path" }
}
source [file join [file dirname [info script]] port_slack.tcl]

# ---------------------------------------------------------------------------
# Routed block
# ---------------------------------------------------------------------------

# The kit's cell libraries put timing groups on output ports.
suppress_msg 1212 1010
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design pasubio_rx
read_spef $::env(VIEW_SPEF)

# ---------------------------------------------------------------------------
# Constraints, as sign-off reads them
# ---------------------------------------------------------------------------

# The port budgets count from the mean clock arrival once the tree is built.
# A load set by the constraints reaches the nets only after the parasitics
# are read again.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation -report_unannotated

# ---------------------------------------------------------------------------
# Reference latencies of the port budgets
# ---------------------------------------------------------------------------

# Clock arrival at the register that the budgets count from, late for setup
# and early for hold. The harness adds exactly these to its port delays.
if {![array exists ::clock_arrival::chosen]} { fail "no port budget counts from a register" }
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { fail "no clock arrival at $label" }
    puts [format "REFERENCE %s %.2f %.2f %s" $clock $late $early $label]
}

# ---------------------------------------------------------------------------
# Insertion delay at the flip-flop and memory clock pins
# ---------------------------------------------------------------------------

set sinks [all_registers -edge_triggered -clock_pins]
foreach memory [get_cells -quiet -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $memory] {
        if {[get_property $pin lib_pin_name] in {clk wclk rclk}} { lappend sinks $pin }
    }
}
set arrivals [dict create]
foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set memory [string match fake* [get_property [$pin instance] ref_name]]
    foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] [list $early $late [get_full_name $pin] $memory]
    }
}
foreach clock [lsort [dict keys $arrivals]] {
    set earliest [lindex [lsort -real -index 0 [dict get $arrivals $clock]] 0]
    set latest   [lindex [lsort -real -index 1 [dict get $arrivals $clock]] end]
    puts [format "INSERTION %s %.2f %.2f %d %d %s %s" $clock [lindex $earliest 0] [lindex $latest 1] \
        [lindex $earliest 3] [lindex $latest 3] [lindex $earliest 2] [lindex $latest 2]]
}

# ---------------------------------------------------------------------------
# Slack at every port
# ---------------------------------------------------------------------------

report_port_slacks
puts "WORST max [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "WORST min [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "SESSION END"
