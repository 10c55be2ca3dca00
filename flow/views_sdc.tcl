# ===========================================================================
# views_sdc.tcl  Self-contained hand-off SDC of one scenario
# ===========================================================================

# ===========================================================================
# Design at every corner
# ===========================================================================

set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# The sign-off session reads the parasitics ahead of the constraints, so the
# arrivals below are measured in the same state.
foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF)
}

namespace eval ::views {
    variable root    [file normalize $::env(VIEW_ROOT)]
    variable helper  [file normalize $::env(VIEW_HELPER)]
    variable events  {}
    variable sources {}
    variable depth   0
    variable lines
    variable said

    # Constraint commands that are written out as they are called
    variable recorded {
        create_clock create_generated_clock set_clock_groups set_clock_latency
        set_clock_uncertainty set_clock_transition set_propagated_clock set_clock_sense
        set_sense set_input_delay set_output_delay set_input_transition set_driving_cell
        set_drive set_load set_fanout_load set_port_fanout_number set_case_analysis
        set_logic_zero set_logic_one set_logic_dc set_timing_derate set_false_path
        set_multicycle_path set_max_delay set_min_delay set_disable_timing group_path
        set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
        set_max_time_borrow set_clock_gating_check set_ideal_network set_ideal_latency
        set_ideal_transition set_operating_conditions set_wire_load_model
        set_wire_load_mode set_resistance set_min_capacitance set_data_check
    }
}

# ===========================================================================
# Source lines and their comments
# ===========================================================================

proc ::views::relative {file} {
    variable root
    set file [file normalize $file]
    if {[string first $root/ $file] == 0} {
        return [string range $file [string length $root/] end]
    }
    return $file
}

proc ::views::load_lines {file} {
    variable lines
    if {![info exists lines($file)]} {
        set handle [open $file]
        set lines($file) [split [read $handle] \n]
        close $handle
    }
}

proc ::views::is_comment {file number} {
    variable lines
    regexp {^\s*#} [lindex $lines($file) [expr {$number - 1}]]
}

# The innermost source line of the constraint files that led to this call
proc ::views::site {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source"} continue
        set file [file normalize [dict get $frame file]]
        if {![dict exists $::views::lines_seen $file]} continue
        return [list $file [dict get $frame line]]
    }
    error "no constraint file line for [info level -1]"
}
set ::views::lines_seen {}

# Comments above a line that were not written yet, and the block right above
# it again, so that every exception in a loop keeps its reason.
proc ::views::comments_before {file number} {
    variable lines
    variable said
    set text {}
    set block {}
    for {set at 1} {$at < $number} {incr at} {
        if {[info exists said($file,$at)]} continue
        set said($file,$at) 1
        set line [lindex $lines($file) [expr {$at - 1}]]
        if {[regexp {^\s*#} $line]} {
            lappend block [string trim $line]
        } elseif {[llength $block]} {
            lappend text $block
            set block {}
        }
    }
    if {[llength $block]} { lappend text $block }
    set above {}
    for {set at [expr {$number - 1}]} {$at > 0 && [is_comment $file $at]} {incr at -1} {
        set above [linsert $above 0 [string trim [lindex $lines($file) [expr {$at - 1}]]]]
    }
    if {[llength $above] && [lindex $text end] ne $above} { lappend text $above }
    return $text
}

proc ::views::note {kind site text} {
    variable events
    variable lines
    lassign $site file number
    foreach block [comments_before $file $number] {
        lappend events [list comment $block]
    }
    if {$kind eq "command" && [regexp {;\s*(#.*)$} [lindex $lines($file) [expr {$number - 1}]] -> remark]} {
        append text " ;$remark"
    }
    if {$text ne ""} { lappend events [list $kind $text] }
}

# ===========================================================================
# Objects written as queries
# ===========================================================================

proc ::views::type_of {value} {
    set type ""
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} { return "" }
        if {$type ne "" && $kind ne $type} { return "" }
        set type $kind
    }
    return $type
}

proc ::views::names {objects} {
    lsort -dictionary [lmap object $objects { get_full_name $object }]
}

proc ::views::same {first second} {
    expr {[names $first] eq [names $second]}
}

# Port names, with every whole bus as one pattern
proc ::views::port_patterns {ports} {
    set bits {}
    set patterns {}
    foreach name [names $ports] {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            dict lappend bits $bus $name
        } else {
            lappend patterns $name
        }
    }
    dict for {bus members} $bits {
        set whole [get_ports -quiet "$bus\[*\]"]
        if {[llength $whole] == [llength $members] && [same $whole [get_ports $members]]} {
            lappend patterns "$bus\[*\]"
        } else {
            lappend patterns {*}$members
        }
    }
    return [lsort -dictionary $patterns]
}

proc ::views::braced {names} {
    if {[llength $names] == 1 && [regexp {^\w+$} $names]} { return $names }
    return "\{[join $names " "]\}"
}

proc ::views::query {type objects} {
    switch $type {
        Port {
            foreach whole {{all_inputs} {all_inputs -no_clocks} {all_outputs}} {
                if {[same $objects [eval $whole]]} { return "\[$whole\]" }
            }
            set text "\[get_ports [braced [port_patterns $objects]]\]"
        }
        Pin      { set text "\[get_pins [braced [names $objects]]\]" }
        Instance { set text "\[get_cells [braced [names $objects]]\]" }
        Net      { set text "\[get_nets [braced [names $objects]]\]" }
        Clock {
            if {[llength $objects] > 1 && [same $objects [all_clocks]]} { return {[all_clocks]} }
            set text "\[get_clocks [braced [names $objects]]\]"
        }
        LibertyCell {
            set text "\[get_lib_cells [braced [lmap cell $objects { get_name $cell }]]\]"
        }
        default { error "no query for objects of type $type" }
    }
    # The query must give back exactly the objects it stands for.
    if {![same [uplevel #0 [list subst $text]] $objects]} { error "$text does not give back its objects" }
    return $text
}

proc ::views::render {command arguments} {
    set words [list $command]
    foreach argument $arguments {
        set type [type_of $argument]
        if {$type ne "" && [llength $argument]} {
            lappend words [query $type $argument]
        } elseif {[llength $argument] > 1 && [regexp {^[\w.\s-]+$} $argument]} {
            lappend words [braced $argument]
        } else {
            lappend words [list $argument]
        }
    }
    wrap [join $words " "]
}

# Long commands go on several lines, at most 100 columns wide.
proc ::views::wrap {text} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > 98} {
            lappend lines "$line \\"
            set line "    $word"
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " " $word
        }
    }
    lappend lines $line
    join $lines \n
}

# ===========================================================================
# Tracing the constraints
# ===========================================================================

proc ::views::record {command args} {
    variable depth
    if {$depth == 0} {
        set site [site]
        note command $site [render $command $args]
    }
    # The timer reads each frame's command as a list to find the SDC line, so
    # the call is kept in a variable.
    set call [linsert $args 0 ::views::real_$command]
    incr depth
    catch $call result options
    incr depth -1
    return -options $options $result
}

foreach command $::views::recorded {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::views::real_$command
    interp alias {} ::$command {} ::views::record $command
}

# Sourced files are followed for their comments. The sign-off helper is not
# read, because its arrival query is answered below.
rename ::source ::views::real_source
proc ::source {args} {
    set file [file normalize [lindex $args end]]
    if {[dict size $::views::lines_seen]} {
        ::views::note source [::views::site] ""
    }
    if {$file eq $::views::helper} { return }
    ::views::load_lines $file
    dict set ::views::lines_seen $file 1
    lappend ::views::sources [::views::relative $file]
    set call [linsert $args 0 ::views::real_source]
    uplevel 1 $call
}

# ===========================================================================
# Mean clock arrival
# ===========================================================================

# Early and late latency of a clock edge at a pin: {clock {corner {early
# late}}} for each clock whose source edge (rise, fall or either) reaches
# the pin's edge.
proc ::views::pin_edges {pin edge {source_edge either}} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([\^v]) \(clock (prop|ideal)\)} $tag -> corner clock mark]} continue
            set from [expr {$mark eq "^" ? "rise" : "fall"}]
            if {$source_edge ne "either" && $from ne $source_edge} continue
            set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $from]}]
            dict lappend times $clock $corner $latency
        }
        $paths finish
    }
    set found {}
    foreach clock [dict keys $times] {
        set by_corner {}
        foreach {corner latency} [dict get $times $clock] { dict lappend by_corner $corner $latency }
        dict for {corner values} $by_corner {
            dict set found $clock $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    return $found
}

# Latency midway between the early and the late one: {clock {corner
# latency}}.
proc ::views::pin_latency {pin edge {source_edge either}} {
    set found {}
    dict for {clock corners} [pin_edges $pin $edge $source_edge] {
        dict for {corner pair} $corners {
            dict set found $clock $corner [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
        }
    }
    return $found
}

# The edge of the clock pin that launches the register, or "" for a clock
# gate or divider, whose output carries a clock and which is no sink.
proc ::views::active_edge {pin} {
    set instance [$pin instance]
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[sta::pin_direction $other] eq "output" && [sta::is_clock $other]} {
            $pins finish
            return ""
        }
    }
    $pins finish
    set port [$pin liberty_port]
    foreach arcs [[$instance liberty_cell] timing_arc_sets] {
        if {[$arcs from] ne $port} continue
        if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
            return [[lindex [$arcs timing_arcs] 0] from_edge_name]
        }
    }
    return ""
}

proc ::views::is_macro {pin} {
    [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

# Register clock pins of the clock with their latency at every corner.
# Memories are left out, as they are no sinks of the register trees.
proc ::views::sinks {clock} {
    sta::worst_slack_cmd max
    set name [get_name $clock]
    set found {}
    foreach pin [all_registers -clock_pins] {
        if {[is_macro $pin]} continue
        set edge [active_edge $pin]
        if {$edge eq ""} continue
        set latency [pin_latency $pin $edge]
        if {[dict exists $latency $name]} { dict set found $pin [dict get $latency $name] }
    }
    return $found
}

# Answers the SDC's arrival query with the clock and a reference pin.
#
# Sign-off's helper times each corner in a session of its own and names
# there the register whose rising latency, midway between early and late,
# is nearest that corner's mean. Two registers equally near the mean can
# still differ by a picosecond in their early and late latencies and in the
# pessimism removed against a capture register, so one SDC for all corners
# read back up to 1.06 ps from sign-off (release run r28). Each scenario's
# SDC is therefore written in a session of its one corner, and the pin is
# the register whose early and late latencies lie nearest to those of the
# helper's register at every corner loaded, which with one corner is the
# helper's own register or one that arrives exactly as it does.
proc ::at_mean_arrival {clock_name} {
    set clock [get_clocks $clock_name]
    set name [get_name $clock]
    foreach each [all_clocks] {
        if {![$each is_virtual]} { ::views::real_set_propagated_clock $each }
    }
    set sinks [::views::sinks $clock]
    if {![dict size $sinks]} { error "$name reaches no register" }

    set sums {}
    dict for {pin latencies} $sinks {
        dict for {corner latency} $latencies { dict lappend sums $corner $latency }
    }
    set means [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]

    # Early and late rising latency of each register at each corner, and
    # the helper's register at each corner: nearest the corner's mean,
    # the first by name among equals.
    set edges {}
    set nearest {}
    dict for {pin latencies} $sinks {
        set rising [::views::pin_edges $pin rise rise]
        if {![dict exists $rising $name]} continue
        set label [get_full_name $pin]
        dict set edges $label [dict get $rising $name]
        dict for {corner mean} $means {
            if {![dict exists $rising $name $corner]} continue
            lassign [dict get $rising $name $corner] early late
            set offset [expr {abs(($early + $late) / 2 - $mean)}]
            if {![dict exists $nearest $corner]} {
                dict set nearest $corner [list $offset $label]
                continue
            }
            lassign [dict get $nearest $corner] best best_label
            if {$offset < $best || ($offset == $best && [string compare $label $best_label] < 0)} {
                dict set nearest $corner [list $offset $label]
            }
        }
    }
    if {![dict size $edges]} { error "$name reaches no register upright" }
    foreach corner [dict keys $means] {
        if {![dict exists $nearest $corner]} { error "$name reaches no register upright at $corner" }
    }

    set ranked {}
    dict for {label corners} $edges {
        set gap 0.0
        dict for {corner mean} $means {
            if {![dict exists $corners $corner]} { set gap Inf; break }
            lassign [dict get $corners $corner] early late
            lassign [dict get $edges [lindex [dict get $nearest $corner] 1] $corner] helper_early helper_late
            set gap [expr {max($gap, abs($early - $helper_early), abs($late - $helper_late))}]
        }
        lappend ranked [list $gap $label]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap label
    set pin [get_pins $label]

    set at [lmap {corner mean} $means { format "%s %.3f" $corner [sta::time_sta_ui $mean] }]
    set helper [lmap {corner choice} $nearest { format "%s %s" $corner [lindex $choice 1] }]
    ::views::note arrival [::views::site] [list \
        "Mean arrival of $name at its [dict size $sinks] registers (ps): [join $at {, }]." \
        "Registers nearest the mean, as sign-off's helper names them: [join $helper {, }]." \
        "Reference pin $label, whose early and late arrivals lie within [format %.3f [sta::time_sta_ui $gap]] ps of theirs at every corner."]
    return [list -clock $name -reference_pin $pin]
}

# ===========================================================================
# Constraints of the mode
# ===========================================================================

set ::clock_tree_built 1
cd $::views::root
if {[catch {uplevel #0 [list source [file normalize $::env(VIEW_MODE_SDC)]]}]} {
    puts "Error in the constraints: $::errorInfo"
    exit 1
}

# Comments after the last constraint of a file are kept too.
foreach file [dict keys $::views::lines_seen] {
    ::views::note end [list $file [expr {[llength $::views::lines($file)] + 1}]] ""
}

rename ::source {}
rename ::views::real_source ::source
foreach command $::views::recorded {
    if {[info commands ::views::real_$command] eq ""} continue
    interp alias {} ::$command {}
    rename ::views::real_$command ::$command
}

# ===========================================================================
# Written view
# ===========================================================================

set out_name [file tail $::env(VIEW_OUT)]
set top [lindex $::views::sources 0]
set ruler "# [string repeat = 76]"
set output [open $::env(VIEW_OUT) w]
puts $output $ruler
puts $output "# $out_name  Pasubio-RX $::env(VIEW_MODE) mode at [join $corners {, }] for hand-off"
puts $output $ruler
puts $output ""
puts $output "# Generated by flow/views_sdc.tcl; change the sources, not this file."
puts $output "# Sources:    [join $::views::sources {, }]"
puts $output "#             at commit $::env(VIEW_COMMIT)"
puts $output "# Layout:     $::env(VIEW_ODB)"
puts $output "# Parasitics: $::env(VIEW_SPEF)"
puts $output "# The sign-off helper's mean clock arrivals are resolved to reference pins"
puts $output "# of this layout, measured with every clock propagated at [join $corners {, }]."
puts $output "# Units are ps and fF. Time the block with every clock propagated, with this"
puts $output "# file at [join $corners {, }] only, since the reference pins are chosen for it."

# Blank lines only between groups, never two in a row
set blank 0
proc ::views::put {output text} {
    if {$text eq ""} {
        if {!$::blank} { puts $output "" }
        set ::blank 1
    } else {
        puts $output $text
        set ::blank 0
    }
}
foreach event $::views::events {
    lassign $event kind text
    switch $kind {
        comment {
            # The top file's banner gives way to the one above.
            if {[string match "# ===*" [lindex $text 0]] && [string match "# [file tail $top] *" [lindex $text 1]]} continue
            ::views::put $output ""
            ::views::put $output [join $text \n]
            if {[string match "# ===*" [lindex $text end]]} { ::views::put $output "" }
        }
        arrival {
            ::views::put $output ""
            ::views::put $output [join [lmap line $text { string cat "# " $line }] \n]
            ::views::put $output ""
        }
        command {
            ::views::put $output $text
        }
    }
}
close $output
puts "wrote $::env(VIEW_OUT): [llength [lsearch -all -index 0 $::views::events command]] constraints from [join $::views::sources {, }]"
