# ===========================================================================
# idle_power.tcl  Power of the final netlist over a dumped window
# ===========================================================================

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach path [concat $::env(IDLE_LEFS) $::env(IDLE_LIBS) $::env(IDLE_NETLIST) $::env(IDLE_SPEF) \
                  $::env(IDLE_SDC) $::env(IDLE_VCD) $::env(IDLE_LIMITS)] {
    if {![file isfile $path]} { fail "input not found: $path" }
}
file mkdir $::env(IDLE_OUT)

# ---------------------------------------------------------------------------
# Final netlist and parasitics
# ---------------------------------------------------------------------------

foreach lef $::env(IDLE_LEFS) {
    read_lef $lef
}

# The kit's cell libraries put timing groups on output ports.
suppress_msg 1212 1010
foreach library $::env(IDLE_LIBS) {
    read_liberty $library
}
read_verilog $::env(IDLE_NETLIST)
link_design pasubio_rx
read_spef $::env(IDLE_SPEF)

# ---------------------------------------------------------------------------
# Functional constraints
# ---------------------------------------------------------------------------

# The port budgets count from the mean clock arrival once the tree is built.
# A load set by the constraints reaches the nets only after the parasitics
# are read again.
set ::clock_tree_built 1
read_sdc $::env(IDLE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IDLE_SPEF)

# The timer takes the activity of a clock network from its clock's period,
# even where the dump shows no edge, so a clock that is stopped in the
# window is removed and its network takes the dump's activity instead.
set stopped_sources {}
foreach name $::env(IDLE_STOPPED_CLOCKS) {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} { fail "no clock $name in the constraints" }
    lappend stopped_sources {*}[get_property $clock sources]
    delete_clock $clock
}
report_parasitic_annotation

# ---------------------------------------------------------------------------
# Activity of the window
# ---------------------------------------------------------------------------

read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)

sta::with_output_to_variable annotation { report_activity_annotation }
puts $annotation
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || $unannotated != 0} {
    fail "pins without activity from the dump"
}
foreach source $stopped_sources {
    lassign [get_property $source activity] density duty origin
    if {$origin ne "vcd" || $density != 0.0} {
        fail "[get_full_name $source] is not stopped in the dump: $density $origin"
    }
}

# ---------------------------------------------------------------------------
# Power by group
# ---------------------------------------------------------------------------

report_power -digits 4
sta::with_output_to_variable groups { report_power -format json -digits 6 }

package require json
set groups [json::json2dict $groups]

# Fixed power of each memory instance, from the limits' [power.macro_mw]
set fixed_mw [dict create]
set section ""
set limits [open $::env(IDLE_LIMITS)]
foreach line [split [read $limits] \n] {
    set line [string trim [regsub {#.*} $line ""]]
    if {[regexp {^\[(.*)\]$} $line -> section]} continue
    if {$section eq "power.macro_mw" && [regexp {^(\w+)\s*=\s*([0-9.]+)$} $line -> macro milliwatts]} {
        dict set fixed_mw $macro $milliwatts
    }
}
close $limits
if {[dict size $fixed_mw] == 0} { fail "no \[power.macro_mw\] in $::env(IDLE_LIMITS)" }

# ---------------------------------------------------------------------------
# Power by instance
# ---------------------------------------------------------------------------

set table [open [file join $::env(IDLE_OUT) instances.tsv] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set count 0
set fixed 0.0
foreach instance [get_cells *] {
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    set name [string map {\\ ""} [get_full_name $instance]]
    set master [get_property $instance ref_name]
    puts $table "$name\t$master\t$internal\t$switching\t$leakage\t$total"
    incr count
    if {[get_property $instance is_memory]} {
        if {![dict exists $fixed_mw $master]} { fail "no fixed power for memory $master" }
        set fixed [expr {$fixed + [dict get $fixed_mw $master]}]
    }
}
close $table

set figures [dict create]
foreach {key name kind} {
    internal_power_mw      Total         internal
    switching_power_mw     Total         switching
    leakage_power_mw       Total         leakage
    clock_power_mw         Clock         total
    sequential_power_mw    Sequential    total
    combinational_power_mw Combinational total
    library_macro_power_mw Macro         total
    pad_power_mw           Pad           total
    library_power_mw       Total         total
} {
    if {![dict exists $groups $name $kind]} { fail "no $kind power of group $name in the report" }
    dict set figures $key [expr {[dict get $groups $name $kind] * 1e3}]
}
dict set figures fixed_macro_power_mw $fixed
dict set figures macro_power_mw [expr {[dict get $figures library_macro_power_mw] + $fixed}]
dict set figures power_mw [expr {[dict get $figures library_power_mw] + $fixed}]

# Same keys as the sign-off report, with the fixed memory power in power_mw
# and macro_power_mw
set report [open [file join $::env(IDLE_OUT) report.json] w]
puts $report "\{\n \"generator\": \"scripts/idle_power.tcl\",\n \"figures\": \{"
set lines {}
dict for {key value} $figures {
    lappend lines [format "  \"%s\": %.9g" $key $value]
}
puts $report "[join $lines ",\n"]\n \}\n\}"
close $report

dict for {key value} $figures {
    puts [format "FIGURE %-24s %10.4f" $key $value]
}
puts "instances $count"
