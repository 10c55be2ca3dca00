# ===========================================================================
# power_recovery.tcl  Threshold swaps and downsizing on spare slack
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
load_design 5_route_unrecovered.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set block   [ord::get_db_block]
set started [clock seconds]

# ---------------------------------------------------------------------------
# Timing and power figures
# ---------------------------------------------------------------------------

# The timer takes extracted values only from a SPEF, one read a corner.
proc read_routed_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$name.spef
  }
}

proc worst_slack {corner check} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Leakage of the standard cells and of the block in uW, and the block's
# total in mW, at the typical corner with the timer's default activity
proc power_figures {} {
  with_output_to_variable text {
    report_power -corner typical -digits 5
  }
  set cells 0.0
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
      set cells [expr {$cells + $leakage * 1e6}]
    }
    if {[regexp {^Total\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $line -> leakage total]} {
      return [list $cells [expr {$leakage * 1e6}] [expr {$total * 1e3}]]
    }
  }
  error "report_power gave no total"
}

proc limit_violations {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

# Worst setup and hold slack through a cell, over every corner
proc cell_slack {name} {
  set setup 1e30
  set hold  1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set late  [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {[string is double -strict $late]} {
      set setup [expr {min($setup, $late)}]
    }
    if {[string is double -strict $early]} {
      set hold [expr {min($hold, $early)}]
    }
  }
  list $setup $hold
}

# ---------------------------------------------------------------------------
# Threshold swap procedures
# ---------------------------------------------------------------------------

# Twin of a cell one flavour up, or nothing at the top flavour
proc higher_vt {master} {
  set order $::env(POWER_VT_ORDER)
  if {![regexp {^(.*_)([A-Z]+)$} $master -> stem flavour]} {
    return ""
  }
  set index [lsearch -exact $order $flavour]
  set next  [lindex $order [expr {$index + 1}]]
  if {$index < 0 || $next eq "" || [get_lib_cells -quiet */$stem$next] eq ""} {
    return ""
  }
  return $stem$next
}

proc master_of {name} {
  get_property [get_cells $name] ref_name
}

proc swap {name master} {
  replace_cell [get_cells $name] $master
}

# Checks, max for setup and min for hold, that miss a floor at some corner
proc missed_checks {} {
  set missed {}
  foreach check {max min} {
    foreach corner $::env(CORNERS) {
      if {[worst_slack $corner $check] < $::floor($check,$corner)} {
        lappend missed $check
        break
      }
    }
  }
  return $missed
}

proc below_floor {} {
  expr {[llength [missed_checks]] > 0}
}

# Swapped cells on the paths that end below a floor
proc swapped_on_failing_paths {} {
  set found {}
  foreach corner $::env(CORNERS) {
    foreach check {max min} {
      set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max [expr {$::floor($check,$corner) - 0.01}]]
      foreach path $paths {
        foreach point [get_property $path points] {
          set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
          if {[info exists ::original($name)]} {
            dict set found $name 1
          }
        }
      }
    }
  }
  dict keys $found
}

# Moves a set of cells one flavour up, takes back each swap that leaves a
# path through its cell below a margin, and returns the cells taken back.
proc try_swaps {names} {
  foreach name $names {
    set hold_before($name) [lindex [cell_slack $name] 1]
  }
  foreach name $names {
    set master [master_of $name]
    if {![info exists ::original($name)]} {
      set ::original($name) $master
    }
    set previous($name) $master
    swap $name [higher_vt $master]
  }

  set accepted $names
  set refused {}
  while {1} {
    set missed {}
    foreach name $accepted {
      lassign [cell_slack $name] setup hold
      if {$setup < $::setup_margin || $hold < min($::hold_margin, $hold_before($name))} {
        lappend missed $name
      }
    }
    if {$missed eq {}} {
      break
    }
    foreach name $missed {
      swap $name $previous($name)
    }
    lappend refused {*}$missed
    set accepted [lmap name $accepted {expr {$name in $missed ? [continue] : $name}}]
  }

  # A swap changes the load on the cell's drivers, which reaches paths that
  # do not pass the swapped cell. The set is taken back in full where the
  # paths that fail carry none of its cells.
  while {[below_floor]} {
    set missed [lmap name [swapped_on_failing_paths] {expr {$name in $accepted ? $name : [continue]}}]
    if {$missed eq {}} {
      set missed $accepted
    }
    if {$missed eq {}} {
      error "a slack floor is missed with every swap of the set taken back"
    }
    foreach name $missed {
      swap $name $previous($name)
    }
    lappend refused {*}$missed
    set accepted [lmap name $accepted {expr {$name in $missed ? [continue] : $name}}]
  }
  return $refused
}

# ---------------------------------------------------------------------------
# Starting point
# ---------------------------------------------------------------------------

read_routed_parasitics 5_3_power_start

set setup_margin $::env(POWER_SETUP_MARGIN_SLOW)
set hold_margin  $::env(POWER_HOLD_MARGIN_FAST)

# A corner that starts below a margin may not get worse.
foreach corner $::env(CORNERS) {
  set start(max,$corner) [worst_slack $corner max]
  set start(min,$corner) [worst_slack $corner min]
  set floor(max,$corner) [expr {min($setup_margin, $start(max,$corner))}]
  set floor(min,$corner) [expr {min($hold_margin, $start(min,$corner))}]
}
lassign [power_figures] start_cell_leakage start_leakage start_total
set start_limits [limit_violations]

# ---------------------------------------------------------------------------
# Cells left alone
# ---------------------------------------------------------------------------

# Memories, clock tree cells, clock gates, hold buffers, lockup latches,
# synchronizers and dont_touch cells
set movable {}
set kept_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock]} {
    lappend kept_names $name
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {$drives_clock || [$inst isDoNotTouch]
      || [regexp {u_sync|\.stage} $name]
      || [regexp {^(hold|scan_lockup_)} $name]
      || [regexp {^(ICG|HB|DLL)} [$master getName]]} {
    lappend kept_names $name
    continue
  }
  lappend movable $name
}

# ---------------------------------------------------------------------------
# Threshold swaps
# ---------------------------------------------------------------------------

set candidates [lmap name $movable {expr {[higher_vt [master_of $name]] eq "" ? [continue] : $name}}]

# Highest leakage first. The report escapes the brackets in a name.
with_output_to_variable text {
  report_power -instances [get_cells $candidates] -corner typical -digits 5
}
set ranked {}
foreach line [split $text \n] {
  if {[regexp {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+(\S+)$} $line -> leakage name] && [string is double -strict $leakage]} {
    lappend ranked [list [get_full_name [get_cells $name]] $leakage]
  }
}
set ranked [lmap item [lsort -real -decreasing -index 1 $ranked] {lindex $item 0}]

# One flavour a round, in sets, while cells remain that can go up
set chunk   $::env(POWER_SWAP_CHUNK)
set refused {}
while {[llength $ranked] > 0} {
  set open [lmap name $ranked {expr {[lindex [cell_slack $name] 0] < $setup_margin ? [continue] : $name}}]
  for {set first 0} {$first < [llength $open]} {incr first $chunk} {
    lappend refused {*}[try_swaps [lrange $open $first [expr {$first + $chunk - 1}]]]
  }
  set ranked [lmap name $open {expr {$name in $refused || [higher_vt [master_of $name]] eq "" ? [continue] : $name}}]
}

# A cell refused in a set may pass alone, once its neighbours have settled.
set again   [lsort -unique $refused]
set refused {}
foreach name $again {
  if {[higher_vt [master_of $name]] ne "" && [lindex [cell_slack $name] 0] >= $setup_margin} {
    lappend refused {*}[try_swaps [list $name]]
  }
}

set swapped 0
set moves   {}
foreach name [array names original] {
  set master [master_of $name]
  if {$master ne $original($name)} {
    incr swapped
    dict incr moves "[regsub {.*_} $original($name) {}] to [regsub {.*_} $master {}]"
  }
}
foreach corner $::env(CORNERS) {
  set swaps(max,$corner) [worst_slack $corner max]
  set swaps(min,$corner) [worst_slack $corner min]
}
lassign [power_figures] swap_cell_leakage swap_leakage swap_total
set swap_time [expr {[clock seconds] - $started}]

# ---------------------------------------------------------------------------
# Layout procedures
# ---------------------------------------------------------------------------

proc footprint {master} {
  regsub "_([join $::env(POWER_VT_ORDER) |])\$" $master ""
}

proc cell_state {inst} {
  set master [$inst getMaster]
  list {*}[$inst getLocation] [$inst getOrient] [footprint [$master getName]] [$master getWidth]
}

# Place and footprint of every cell, and the pins of every signal net
proc layout_state {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins [list $name [[$iterm getMTerm] getName] [dict get $cells $name]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  list $cells $nets
}

# Legalizes new and resized cells with every other cell locked
proc place_changed_cells {cells_before} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc unwire {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Takes the wires off every net whose pins changed or moved, and returns
# their number.
proc unwire_changed_nets {nets_before nets_after} {
  set count 0
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      unwire $name
      incr count
    }
  }
  return $count
}

# Markers of the router's report, the nets that it names and the marker
# boxes in um. The report is empty when no violation is left.
proc router_violations {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set markers [llength [regexp -all -inline -line {^\s*violation type} $text]]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "$report holds violations in a form that is not counted here"
  }
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set nets [string map {\\ {}} $name] 1
  }
  set number {\s*([-0-9.]+)\s*}
  set boxes [regexp -all -inline "bbox = \\($number,$number\\) - \\($number,$number\\)" $text]
  list $markers [dict keys $nets] [lmap {match x1 y1 x2 y2} $boxes {list $x1 $y1 $x2 $y2}]
}

# Signal nets of the cells that reach within 1.5 um of a marker box
proc nets_near {boxes} {
  set dbu   [$::block getDbUnitsPerMicron]
  set reach [expr {round(1.5 * $dbu)}]
  set nets  {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign [lmap value $marker {expr {round($value * $dbu)}}] x1 y1 x2 y2
      if {[$box xMin] <= $x2 + $reach && [$box xMax] >= $x1 - $reach
          && [$box yMin] <= $y2 + $reach && [$box yMax] >= $y1 - $reach} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] 1
          }
        }
        break
      }
    }
  }
  dict keys $nets
}

# An incremental route can leave violations that its new starts do not
# clear, such as opens at pins among untouched neighbours, as on the
# 1.25 GHz grade. The wires of every net near a marker are then taken off
# and routed again, up to twice.
proc route_incremental {report} {
  global_route -end_incremental
  set again 0
  for {set attempt 1} {1} {incr attempt} {
    detailed_route -output_drc $report -verbose 1
    lassign [router_violations $report] markers nets boxes
    if {$attempt == 3 || ($markers == 0 && [design_is_routed])} {
      break
    }
    global_route -start_incremental
    foreach name [lsort -unique [concat $nets [nets_near [lrange $boxes 0 199]]]] {
      unwire $name
      incr again
    }
    global_route -end_incremental
  }
  list $markers $again
}

# ---------------------------------------------------------------------------
# Downsizing, timing repair and incremental route
# ---------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set held [lmap name $kept_names {expr {[[$block findInst $name] isDoNotTouch] ? [continue] : $name}}]
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set drc_report $::env(REPORTS_DIR)/5_3_power_drc.rpt

remove_fillers
lassign [layout_state] cells_start nets_before
set cells_before $cells_start

# Later rounds repair what the new wires of the one before missed. Repair
# aims 2 ps past a margin, because an incremental route has moved the worst
# slack by up to 1.4 ps.
set allowance    2.0
set rerouted     0
set routed_again 0
set repairs      0
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  set_dont_touch [get_cells $held]

  if {$round == 1} {
    repair_timing -recover_power 100 -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    # Hold buffers added after the tree's slew repair can drive a port or a
    # long net too slowly (0.325 ns against 0.32 at SS on two scan outputs).
    repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
    foreach corner $::env(CORNERS) {
      set sizing(max,$corner) [worst_slack $corner max]
      set sizing(min,$corner) [worst_slack $corner min]
    }
  }

  # Repair runs only for a check that misses its floor. The router's hold
  # repair also pads endpoints that meet hold narrowly, which took 155
  # buffers on release 1.3's layout although it met hold at sign-off.
  set missed [missed_checks]
  if {"max" in $missed} {
    repair_timing -setup -setup_margin [expr {$setup_margin + $allowance}] -verbose
    incr repairs
  }
  if {"min" in $missed} {
    # The delay cells are freed for hold repair alone, as after the tree.
    unset_dont_use $hold_cells
    repair_timing -hold -setup_margin $setup_margin -hold_margin [expr {$hold_margin + $allowance}] -verbose
    set_dont_use $hold_cells
    incr repairs
  }

  unset_dont_touch [get_cells $held]
  place_changed_cells $cells_before
  lassign [layout_state] cells_before nets_after
  incr rerouted [unwire_changed_nets $nets_before $nets_after]
  set nets_before $nets_after

  lassign [route_incremental $drc_report] markers again
  incr routed_again $again
  if {$markers > 0 || ![design_is_routed]} {
    write_db $::env(RESULTS_DIR)/5_3_power-failed.odb
    error "the incremental route leaves $markers violations or open nets, listed in $drc_report"
  }

  # The fill cells take part in the extraction.
  filler_placement $::env(FILL_CELLS)
  global_connect
  read_routed_parasitics 5_3_power_routed

  # Hold in shift mode
  # In shift mode one scan clock drives every clock port, so the crossings,
  # which the functional constraints leave untimed for hold, are timed for
  # hold from a shallow lane tree to the deeper core tree (-8 ps at FF on
  # the lane FIFO event toggles). They are repaired here under the shift
  # constraints, and the flow's constraints are then read again. The new
  # wires can take functional setup below its floor, which the next round
  # repairs.
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set shift_slack [worst_slack fast min]
  if {$round == 1} {
    set shift_start $shift_slack
  }
  if {$shift_slack < $hold_margin} {
    remove_fillers
    global_route -start_incremental
    set_dont_touch [get_cells $held]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin [expr {$hold_margin + $allowance}] -verbose
    set_dont_use $hold_cells
    unset_dont_touch [get_cells $held]
    place_changed_cells $cells_before
    lassign [layout_state] cells_before nets_after
    incr rerouted [unwire_changed_nets $nets_before $nets_after]
    set nets_before $nets_after
    lassign [route_incremental $drc_report] markers again
    incr routed_again $again
    if {$markers > 0 || ![design_is_routed]} {
      write_db $::env(RESULTS_DIR)/5_3_power-failed.odb
      error "the incremental route leaves $markers violations or open nets, listed in $drc_report"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    read_routed_parasitics 5_3_power_shift
  }
  set shift_final [worst_slack fast min]
  unset_case_analysis [get_ports {scan_en test_mode}]
  read_sdc $::env(RESULTS_DIR)/5_route.sdc
  set_propagated_clock [all_clocks]

  if {$round == 3 || ![below_floor]} {
    break
  }
  remove_fillers
}

check_placement -verbose

# Resized cells by width
set narrower 0
set wider    0
set same     0
set added    0
dict for {name state} $cells_before {
  if {![dict exists $cells_start $name]} {
    incr added
    continue
  }
  lassign [lrange [dict get $cells_start $name] 3 4] footprint width
  if {$footprint eq [lindex $state 3]} {
    continue
  }
  if {[lindex $state 4] < $width} {
    incr narrower
  } elseif {[lindex $state 4] > $width} {
    incr wider
  } else {
    incr same
  }
}
set removed [llength [lmap name [dict keys $cells_start] {expr {[dict exists $cells_before $name] ? [continue] : $name}}]]

# ---------------------------------------------------------------------------
# Check and record
# ---------------------------------------------------------------------------

lassign [power_figures] final_cell_leakage final_leakage final_total
set final_limits [limit_violations]

set record [open $::env(REPORTS_DIR)/5_3_power.txt w]

proc note {text} {
  puts $::record $text
  puts $text
}

note "Power recovery on 5_route_unrecovered.odb"
note "setup margin $setup_margin ps at the slow corner, hold margin $hold_margin ps at the fast corner"
note ""
note [format "%-8s %-6s %9s %9s %9s %9s %9s" corner check start swaps sizing final floor]
set failed {}
foreach corner $::env(CORNERS) {
  foreach check {max min} {
    set final [worst_slack $corner $check]
    note [format "%-8s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $check $start($check,$corner) \
            $swaps($check,$corner) $sizing($check,$corner) $final $floor($check,$corner)]
    if {$final < $floor($check,$corner)} {
      lappend failed "$check slack at $corner"
    }
  }
}
note ""
note "Power at the typical corner, default activity"
note [format "%-22s %9s %9s %9s" figure start swaps final]
note [format "%-22s %9.2f %9.2f %9.2f" "cell leakage uW" $start_cell_leakage $swap_cell_leakage $final_cell_leakage]
note [format "%-22s %9.2f %9.2f %9.2f" "block leakage uW" $start_leakage $swap_leakage $final_leakage]
note [format "%-22s %9.3f %9.3f %9.3f" "block total mW" $start_total $swap_total $final_total]
note ""
note [format "%-22s %9d" "threshold swaps" $swapped]
dict for {move count} $moves {
  note [format "%-22s %9d" "  $move" $count]
}
note [format "%-22s %9d" "refused alone" [llength $refused]]
note [format "%-22s %9d" "timing repairs" $repairs]
note [format "%-22s %9d" "resized, narrower" $narrower]
note [format "%-22s %9d" "resized, same width" $same]
note [format "%-22s %9d" "resized, wider" $wider]
note [format "%-22s %9d" "added" $added]
note [format "%-22s %9d" "removed" $removed]
note [format "%-22s %9d" "cells left alone" [llength $kept_names]]
note [format "%-22s %9d" "nets rerouted" $rerouted]
note [format "%-22s %9d" "nets near violations" $routed_again]
note [format "%-22s %9d" "router violations" $markers]
note [format "%-22s %9s" "slew, cap, fanout" "[join $start_limits /] -> [join $final_limits /]"]
note [format "%-22s %9s" "shift hold at fast ps" [format "%.1f -> %.1f" $shift_start $shift_final]]
note [format "%-22s %9d" "swap time s" $swap_time]
note [format "%-22s %9d" "stage time s" [expr {[clock seconds] - $started}]]
close $record

if {$shift_final < min($hold_margin, $shift_start)} {
  lappend failed "hold in shift mode at fast"
}
foreach before $start_limits after $final_limits kind {slew capacitance fanout} {
  if {$after > $before} {
    lappend failed "$after $kind violations against $before"
  }
}
if {[llength $failed] > 0} {
  write_db $::env(RESULTS_DIR)/5_3_power-failed.odb
  error "power recovery misses: [join $failed {, }]"
}
write_db $::env(RESULTS_DIR)/5_3_power.odb
