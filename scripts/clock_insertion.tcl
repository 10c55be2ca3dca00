# ===========================================================================
# clock_insertion.tcl  Clock insertion delay and skew at one corner
# ===========================================================================

set insertion_limit 350.0
set skew_limit      80.0

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set corner $::env(CLOCK_CORNER)
foreach path [concat $::env(CLOCK_DEF) $::env(CLOCK_SDC) $::env(CLOCK_LEFS) $::env(CLOCK_LIBS)] {
  if {![file isfile $path]} {
    fail "input not found: $path"
  }
}

# ---------------------------------------------------------------------------
# Layout and constraints
# ---------------------------------------------------------------------------

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}

# The kit's cell libraries put timing groups on output ports.
suppress_message STA 1212
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Parasitics from the flow's extraction, or extracted here from the wires
if {$::env(CLOCK_SPEF) ne ""} {
  if {![file isfile $::env(CLOCK_SPEF)]} {
    fail "parasitics not found: $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_RCX_RULES)

  # The timer sees extracted values only through a SPEF.
  set extracted [file join $::env(CLOCK_WORK) extracted_$corner.spef]
  write_spef $extracted
  read_spef $extracted
}

if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "time unit is not 1 ps: read a cell library first"
}

# ---------------------------------------------------------------------------
# Parasitics on every clock net
# ---------------------------------------------------------------------------

set clock_drivers [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach terminal [$net getITerms] {
    if {[$terminal isOutputSignal]} {
      dict set clock_drivers "[[$terminal getInst] getName]/[[$terminal getMTerm] getName]" 1
    }
  }
  foreach port [$net getBTerms] {
    dict set clock_drivers [$port getName] 1
  }
}

sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[dict exists $clock_drivers $name]} {
    incr unannotated
    puts "no parasitics on clock net of $name"
  }
}
if {$unannotated > 0} {
  fail "$unannotated clock nets at $corner carry no parasitics"
}

# ---------------------------------------------------------------------------
# Sinks: flip-flop and memory clock pins
# ---------------------------------------------------------------------------

set sinks [all_registers -edge_triggered -clock_pins]
foreach memory [get_cells -quiet -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -quiet -of_objects $memory] {
    if {[lsearch -exact {clk wclk rclk} [get_property $pin lib_pin_name]] >= 0} {
      lappend sinks $pin
    }
  }
}
if {[llength $sinks] == 0} {
  fail "no flip-flop or memory clock pins in $::env(CLOCK_DEF)"
}

# Latest rising arrival of each sink, by clock
set arrivals [dict create]
set unclocked 0
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || ![string is double -strict $arrival]} {
    incr unclocked
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin]]
  }
}
if {$unclocked > 0} {
  fail "$unclocked flip-flop or memory clock pins at $corner have no clock arrival"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set failures {}
set corner_name [string tolower $corner]
puts [format "%-8s %-12s %7s %10s %10s %8s  %s" corner clock sinks "min ps" "max ps" "skew ps" "latest sink"]
foreach clock [lsort [dict keys $arrivals]] {
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  set earliest [lindex $sorted 0]
  set latest   [lindex $sorted end]
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts [format "%-8s %-12s %7d %10.1f %10.1f %8.1f  %s" \
    $corner $clock [llength $sorted] [lindex $earliest 0] $insertion $skew [lindex $latest 1]]
  puts [format "FIGURE clock_insertion_%s_%s_ps %.1f" $clock $corner_name $insertion]
  puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $clock $corner_name $skew]
  if {$insertion > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps at %s, over %.0f ps" $clock $insertion $corner $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps at %s, over %.0f ps" $clock $skew $corner $skew_limit]
  }
}

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS: every clock at $corner within $insertion_limit ps of insertion and $skew_limit ps of skew"
exit 0
