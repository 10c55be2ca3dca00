# ===========================================================================
# pins.tcl  Pin placement by edge and interface
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_llx [expr {double([$die xMin]) / $dbu}]
set die_lly [expr {double([$die yMin]) / $dbu}]
set die_urx [expr {double([$die xMax]) / $dbu}]

set pin_pitch 0.384

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${pattern}$" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 911 "No port matches $pattern."
  }
  return [lsort -dictionary $names]
}

# Places the ports one pitch apart from the first position onwards.
proc place_row {names layer x y dx dy} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# ---------------------------------------------------------------------------
# West edge, PHY lanes
# ---------------------------------------------------------------------------

# Each lane's pins are centred on its memory pair, clock in the middle.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {u_fifo([0-3])[./]u_mem_lo} [$inst getName] -> lane]} {
    set box [$inst getBBox]
    set lane_centre($lane) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}

for {set lane 0} {$lane < 4} {incr lane} {
  set upper [lreverse [lrange [ports_matching "phy_lane${lane}_data\\\[\\d+\\\]"] 20 end]]
  set lower [lreverse [lrange [ports_matching "phy_lane${lane}_data\\\[\\d+\\\]"] 0 19]]
  set centre $lane_centre($lane)

  place_row [list lane_clk$lane] M4 $die_llx $centre 0 0
  place_row [list lane_rst_n$lane] M4 $die_llx [expr {$centre - $pin_pitch}] 0 0
  place_row $upper M4 $die_llx [expr {$centre + 20 * $pin_pitch}] 0 [expr {-$pin_pitch}]
  place_row $lower M4 $die_llx [expr {$centre - 2 * $pin_pitch}] 0 [expr {-$pin_pitch}]
}

# ---------------------------------------------------------------------------
# East edge, descriptors and pixel stream
# ---------------------------------------------------------------------------

# Descriptors start just above the queue memory, which holds the south-east
# corner. The pixel port follows above them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {u_queue[./]u_mem} [$inst getName]]} {
    set queue_top [expr {double([[$inst getBBox] yMax]) / $dbu}]
  }
}

set descriptor [concat [ports_matching {desc_data\[\d+\]}] desc_valid desc_ready]
set pixel      [concat [ports_matching {pix_data\[\d+\]}] pix_valid pix_ready pix_sof pix_eol]

set desc_start [expr {$queue_top + 2.0}]
set pix_start  [expr {$desc_start + ([llength $descriptor] + 4) * $pin_pitch}]
place_row $descriptor M4 $die_urx $desc_start 0 $pin_pitch
place_row $pixel      M4 $die_urx $pix_start  0 $pin_pitch

# ---------------------------------------------------------------------------
# South edge, clocks, control, sideband and test
# ---------------------------------------------------------------------------

# The two core clocks sit side by side at the middle of the edge. The write
# side of the register port runs west of them and the read side east.
set middle [expr {($die_llx + $die_urx) / 2.0}]
place_row {core_clk ctl_clk} M5 [expr {$middle - $pin_pitch}] $die_lly [expr {2 * $pin_pitch}] 0

set west_of_clocks [concat \
  [ports_matching {scan_in\[\d+\]}] scan_en test_mode \
  core_rst_n ctl_rst_n sb_wake sb_irq sb_link_up \
  [ports_matching {axi_aw\w+(\[\d+\])?}] \
  [ports_matching {axi_w\w+(\[\d+\])?}] \
  [ports_matching {axi_b\w+(\[\d+\])?}]]
set east_of_clocks [concat \
  [ports_matching {axi_ar\w+(\[\d+\])?}] \
  [ports_matching {axi_r\w+(\[\d+\])?}] \
  [ports_matching {scan_out\[\d+\]}]]

place_row [lreverse $west_of_clocks] M5 [expr {$middle - 4 * $pin_pitch}] $die_lly [expr {-$pin_pitch}] 0
place_row $east_of_clocks            M5 [expr {$middle + 4 * $pin_pitch}] $die_lly $pin_pitch 0

# ---------------------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 912 "Port [$bterm getName] has no place."
  }
}
