# ===========================================================================
# stage_report.tcl  Slack, clocks and size of one saved stage
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage   $::env(REPORT_STAGE)
set wiring  $::env(REPORT_WIRING)
set summary [open $::env(REPORTS_DIR)/${stage}_summary.txt w]

proc note {text} {
  puts $::summary $text
  puts $text
}

if {$wiring ne "none"} {
  set ::clock_tree_built 1
}
load_design $stage.odb $stage.sdc
if {$wiring ne "none"} {
  set_propagated_clock [all_clocks]
}
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

switch $wiring {
  none -
  placed {
    estimate_parasitics -placement
  }
  global {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
  }
  routed {
    # The timer takes extracted values only from a SPEF, one read a corner.
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/$stage.spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(OBJECTS_DIR)/$stage.spef
    }
  }
}

# ---------------------------------------------------------------------------
# Slack by clock and corner
# ---------------------------------------------------------------------------

note "Stage $stage, wiring $wiring"
note [format "%-10s %-8s %10s %10s" clock corner setup_ps hold_ps]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  foreach corner $::env(CORNERS) {
    set values {}
    foreach check {max min} {
      set paths [find_timing_paths -path_group $clock -path_delay $check -group_path_count 1 -sort_by_slack -corner $corner]
      if {[llength $paths] == 0} {
        lappend values -
      } else {
        lappend values [format %.1f [get_property [lindex $paths 0] slack]]
      }
    }
    note [format "%-10s %-8s %10s %10s" $clock $corner {*}$values]
  }
}

# ---------------------------------------------------------------------------
# Clock arrival by clock and corner
# ---------------------------------------------------------------------------

if {$wiring ne "none"} {
  note [format "%-10s %-8s %10s %10s %10s" clock corner early_ps late_ps spread_ps]
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    foreach corner $::env(CORNERS) {
      with_output_to_variable text {
        report_clock_latency -clock $clock -corner $corner -digits 1
      }
      set early -
      set late -
      foreach line [split $text \n] {
        if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency} $line -> early late]} {
          break
        }
      }
      set spread [expr {$early eq "-" ? "-" : [format %.1f [expr {$late - $early}]]}]
      note [format "%-10s %-8s %10s %10s %10s" $clock $corner $early $late $spread]
    }
  }
}

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set hold_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match HB* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
note [format "cells %d, SLVT %.1f%%, cell area %.1f um2, HB cells %.1f um2" \
  $cells [expr {100.0 * $slvt / $cells}] $cell_area $hold_area]
with_output_to_variable area_text {
  report_design_area
}
note [string trim $area_text]

close $summary
