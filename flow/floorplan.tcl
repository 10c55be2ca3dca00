# ===========================================================================
# floorplan.tcl  Memory placement, keep-outs and lane regions
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# ---------------------------------------------------------------------------
# Lane memory pairs
# ---------------------------------------------------------------------------

set lane_memories [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {![regexp {u_fifo([0-3])[./]u_mem_(lo|hi)} [$inst getName] -> lane half]} {
    utl::error FLW 901 "Lane memory [$inst getName] has no lane or half in its name."
  }
  dict set lane_memories $lane $half $inst
}
if {[dict size $lane_memories] != 4} {
  utl::error FLW 902 "Found lane memories for [dict size $lane_memories] lanes, expected 4."
}

set memory_master [[ord::get_db] findMaster fakeregfile_64x64]
set memory_width  [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]

set west_face $::env(MEMORY_WEST_FACE)
set pair_gap  $::env(MEMORY_PAIR_GAP)
set halo      $::env(MEMORY_HALO)

# The stack of four pairs is centred on the core, lane 0 at the top.
set stack_height [expr {4 * $memory_height + 3 * $pair_gap}]
set stack_top    [expr {($core_lly + $core_ury + $stack_height) / 2}]

# Low halves face west (R0) and high halves face east (MY) because every
# memory pin is on the west edge of the cell.
for {set lane 0} {$lane < 4} {incr lane} {
  set pair_y [expr {$stack_top - ($lane + 1) * $memory_height - $lane * $pair_gap}]

  set low  [dict get $lane_memories $lane lo]
  set high [dict get $lane_memories $lane hi]

  place_macro -macro_name [$low getName]  -location [list $west_face $pair_y] -orientation R0
  place_macro -macro_name [$high getName] -location [list [expr {$west_face + $memory_width}] $pair_y] -orientation MY

  set pair_bottom($lane) [expr {double([[$low getBBox] yMin]) / $dbu}]
  set pair_top($lane)    [expr {double([[$low getBBox] yMax]) / $dbu}]
}

# ---------------------------------------------------------------------------
# Queue memory
# ---------------------------------------------------------------------------

set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {u_queue[./]u_mem} [$inst getName]]} {
    lappend queue $inst
  }
}
if {[llength $queue] != 1} {
  utl::error FLW 903 "Found [llength $queue] queue memories, expected 1."
}
set queue [lindex $queue 0]

set queue_width [expr {double([[$queue getMaster] getWidth]) / $dbu}]
place_macro -macro_name [$queue getName] -location [list [expr {$core_urx - $queue_width}] $core_lly] -orientation R0

# ---------------------------------------------------------------------------
# Halos and status
# ---------------------------------------------------------------------------

set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    $inst setPlacementStatus FIRM
  }
}

# ---------------------------------------------------------------------------
# Channels between pairs
# ---------------------------------------------------------------------------

# The gaps carry the lane-to-core wiring, so global placement keeps out of
# them. Buffers may still be legalised there.
set column_llx [expr {$west_face - $halo}]
set column_urx [expr {$west_face + 2 * $memory_width + $halo}]
for {set lane 0} {$lane < 3} {incr lane} {
  set next [expr {$lane + 1}]
  create_blockage -region [list $column_llx $pair_top($next) $column_urx $pair_bottom($lane)] -soft
}

# ---------------------------------------------------------------------------
# Lane front-end regions
# ---------------------------------------------------------------------------

# Each band reaches from the middle of one channel to the middle of the next,
# and the outer bands reach the core edge.
for {set lane 0} {$lane < 4} {incr lane} {
  set band_ury [expr {$lane == 0 ? $core_ury : ($pair_top($lane) + $pair_bottom([expr {$lane - 1}])) / 2}]
  set band_lly [expr {$lane == 3 ? $core_lly : ($pair_bottom($lane) + $pair_top([expr {$lane + 1}])) / 2}]

  set region [odb::dbRegion_create $block lane${lane}_front]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [$core xMin] [expr {round($band_lly * $dbu)}] \
    [expr {round($column_llx * $dbu)}] [expr {round($band_ury * $dbu)}]
  set group [odb::dbGroup_create $region lane${lane}_front]

  # Lane registers, and the lane-side registers of the FIFO. Synthesis
  # names registers after their module but not the logic between them.
  set seeds [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^u_lane${lane}\[./\]" [$inst getName]]} {
      dict set seeds [$inst getName] $inst
    }
  }
  foreach cell [all_registers -clock lane_clk$lane -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp "^u_fifo${lane}\[./\]" [$inst getName]]} {
      dict set seeds [$inst getName] $inst
    }
  }

  # Logic in their fan-in up to the next register
  set visited $seeds
  set frontier [dict values $seeds]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if {[dict exists $visited [$source getName]] || [$master isBlock] || [$master isSequential]
              || [$source getGroup] ne "NULL"} {
            continue
          }
          dict set visited [$source getName] $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  set members [dict values $visited]

  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 904 "Region lane${lane}_front holds [llength $members] cells."
}
