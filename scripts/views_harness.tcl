# ===========================================================================
# views_harness.tcl  Port slack of the block's timing model, one corner
# ===========================================================================

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach path [concat $::env(VIEW_MODEL) $::env(VIEW_MODEL_EARLY) $::env(VIEW_HARNESS) $::env(VIEW_SDC) $::env(VIEW_LIBS)] {
    if {![file isfile $path]} { fail "input not found: $path" }
}
source [file join [file dirname [info script]] port_slack.tcl]

# ---------------------------------------------------------------------------
# Harness around the model
# ---------------------------------------------------------------------------

# Port drivers of the constraints come from the cell libraries.
suppress_msg 1212 1010
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_liberty -max $::env(VIEW_MODEL)
read_liberty -min $::env(VIEW_MODEL_EARLY)
read_verilog $::env(VIEW_HARNESS)
link_design pasubio_rx_harness
if {[llength [get_cells -filter "ref_name == pasubio_rx" *]] != 1} { fail "the harness holds no pasubio_rx from the model" }

# ---------------------------------------------------------------------------
# Port budgets against the flat analysis's reference latency
# ---------------------------------------------------------------------------

# The budgets count from the block's mean clock arrival, and the harness has
# no register to measure it at. Once the constraints have loaded the helper,
# at_mean_arrival is replaced by a marker, and each delay that carries it
# gets the flat analysis's arrival at the same register instead, late for
# -max and early for -min. It is added to an input delay and taken from an
# output delay, as the timer does with a reference pin.
namespace eval ::harness {
    variable late
    variable early
    foreach {clock late_ps early_ps} $::env(VIEW_REFERENCES) {
        set late($clock) $late_ps
        set early($clock) $early_ps
    }
    variable used {}
}

rename ::source ::harness::source
proc ::source {args} {
    set result [uplevel 1 [list ::harness::source {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
        proc ::at_mean_arrival {clock} { list -clock $clock -reference_pin harness_mean }
    }
    return $result
}

proc ::harness::shifted {command args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0 || [lindex $args $at+1] ne "harness_mean"} {
        return [uplevel 1 [list ::harness::$command {*}$args]]
    }
    set args [lreplace $args $at $at+1]
    set clock [lindex $args [lsearch -exact $args -clock]+1]
    set options {}
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-clock"} {
            incr index
        } elseif {$word in {-max -min -rise -fall -add_delay -clock_fall}} {
            lappend options $word
        } else {
            lappend values $word
        }
    }
    lassign $values delay objects
    if {"-max" in $options && "-min" ni $options} {
        set table ::harness::late
    } elseif {"-min" in $options && "-max" ni $options} {
        set table ::harness::early
    } else {
        error "$command against the mean arrival of $clock needs exactly one of -max and -min"
    }
    if {![info exists ${table}($clock)]} { error "no reference latency of $clock from the flat analysis" }
    set shift [set ${table}($clock)]
    if {$command eq "set_output_delay"} { set shift [expr {-$shift}] }
    lappend ::harness::used $clock
    uplevel 1 [list ::harness::$command -clock $clock {*}$options [expr {$delay + $shift}] $objects]
}
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::harness::$command
    interp alias {} ::$command {} ::harness::shifted $command
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {![llength $::harness::used]} { fail "no port budget counted from a mean clock arrival" }
puts "SHIFTED [lsort -unique $::harness::used]"

# ---------------------------------------------------------------------------
# No derate on the model
# ---------------------------------------------------------------------------

# Every arc of the model pair carries the block's own derates, so the
# constraints' derates, which would reach its clock-to-output arcs, are
# taken off the instance.
set block [get_cells u_block]
set_timing_derate -cell_delay -early 1.0 $block
set_timing_derate -cell_delay -late  1.0 $block
set_timing_derate -cell_check -early 1.0 $block
set_timing_derate -cell_check -late  1.0 $block

# ---------------------------------------------------------------------------
# Slack at every port
# ---------------------------------------------------------------------------

report_port_slacks
puts "SESSION END"
