# ===========================================================================
# clock_tree.tcl  Clock trees, one a clock, memories on them
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The flow bars its list only after this hook, and the tree builder sizes
# clock gates, which took ICGx3 and ICGx8DC into the layouts of release 1.4.
set_dont_use $::env(DONT_USE_CELLS)

# The platform's clock wire is about 51 ohm/um, and the trunks run on M5
# at about 19.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Lane regions
# ---------------------------------------------------------------------------

# The legalizer keeps every cell outside a region's group out of the
# region, so the lane trees, and every later buffer of lane logic, would
# be pushed into the channels at the east end of the bands. The regions
# have placed the lane logic and are removed before the trees are built.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------------------
# Memory clock pins off the trees
# ---------------------------------------------------------------------------

# The builder would put every memory on a macro tree of its own, clocked
# well before the registers, so the pins come off now and go back onto the
# register trees below.
set memory_clock_pins {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    # A memory clocked through its own clock gate keeps the gate as its
    # driver. The gate comes off the tree instead and takes the buffer's
    # place below.
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      if {[lsearch -exact $memory_gates $gate] < 0} {
        set clock_pin [$gate findITerm CLK]
        lappend memory_gates $gate
        lappend memory_clock_pins [list $clock_pin [[$clock_pin getNet] getName]]
        $clock_pin disconnect
      }
      continue
    }
    lappend memory_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# One call builds the six trees. Each lane's search gate is balanced
# within its lane tree. Leaf clusters are kept small, because the lane
# registers spread thinly over their bands and clusters of 40 left their
# clock pins at 66 ps of slew at the typical corner, over the 60 allowed.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     BUFx12f_ASAP7_75t_L \
  -sink_clustering_size         24 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr                    half \
  {*}[env_var_or_empty CLOCK_TREE_ARGS]

# ---------------------------------------------------------------------------
# Memory clock pins onto the register trees
# ---------------------------------------------------------------------------

# Each memory clock pin gets a buffer of its own beside the pin, fed from
# the net that feeds the nearest leaf buffer of its clock, so it sits at
# the depth of the registers. A memory clock pin has 25 fF, as much as a
# whole leaf cluster, so it is never hung on a tree net or a gate directly.
set memory_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set memory_gate   [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
set memory_count 0
set gate_count   0
foreach entry $memory_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y

  # A memory clock gate goes to the middle of its memory pins
  set gate [$iterm getInst]
  set gated [expr {[lsearch -exact $memory_gates $gate] >= 0}]
  if {$gated} {
    set sum_x 0
    set sum_y 0
    set pins 0
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$sink getInst] ne $gate} {
        lassign [$sink getAvgXY] found sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
        incr pins
      }
    }
    set pin_x [expr {$sum_x / $pins}]
    set pin_y [expr {$sum_y / $pins}]
  }

  # Nearest leaf buffer of this tree
  set feed ""
  set feed_distance 0
  set parents [dict create]
  set frontier [list [$block findNet $root_name]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || ![string match BUF* [[$cell getMaster] getName]]} {
          continue
        }
        set out [[$cell findITerm Y] getNet]
        set leaf 1
        foreach sink [$out getITerms] {
          if {[$sink isInputSignal] && [string match BUF* [[[$sink getInst] getMaster] getName]]} {
            set leaf 0
          }
        }
        if {!$leaf} {
          lappend next $out
          dict set parents [$out getName] $net
          continue
        }
        set box [$cell getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$feed eq "" || $distance < $feed_distance} {
          set feed $net
          set feed_distance $distance
        }
      }
    }
    set frontier $next
  }
  if {$feed eq ""} {
    utl::error FLW 941 "No leaf buffer found on $root_name."
  }

  # A gate is fed one level above the leaf buffers, and each of its
  # memory pins gets a buffer, so that the gate and the buffer together
  # take the place of the leaf buffer and the memory buffer.
  if {$gated} {
    if {[dict exists $parents [$feed getName]]} {
      set feed [dict get $parents [$feed getName]]
    }
    $gate swapMaster $memory_gate
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    $iterm connect $feed
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach sink [$gated_net getITerms] {
      if {[$sink getInst] eq $gate} {
        continue
      }
      lassign [$sink getAvgXY] found sink_x sink_y
      set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$memory_count]
      set clock_net [odb::dbNet_create $block clknet_memory_$memory_count]
      $clock_net setSigType CLOCK
      $buffer setLocation $sink_x $sink_y
      $buffer setPlacementStatus PLACED
      $sink disconnect
      [$buffer findITerm A] connect $gated_net
      [$buffer findITerm Y] connect $clock_net
      $sink connect $clock_net
      incr memory_count
    }
    incr gate_count
    continue
  }

  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$memory_count]
  set clock_net [odb::dbNet_create $block clknet_memory_$memory_count]
  $clock_net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  incr memory_count
}
utl::info FLW 942 "Hung $memory_count memory clock pins and $gate_count memory clock gates on the register trees."

# ---------------------------------------------------------------------------
# ctl_clk matched to core_clk
# ---------------------------------------------------------------------------

# Midpoint of the earliest and latest register clock arrival, slow corner
proc clock_midpoint {clock} {
  with_output_to_variable text {
    report_clock_latency -clock $clock -corner slow -digits 1
  }
  regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

# The two domains are timed against each other, so the control tree is
# delayed at its root by buffers (about 14 ps each at the slow corner)
# until its middle comes within half a buffer of the core tree's.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ctl_root [[$block findBTerm ctl_clk] getNet]
set ctl_delay_count 0
set step_ps 14.0
while {[clock_midpoint core_clk] - [clock_midpoint ctl_clk] > $step_ps / 2 && $ctl_delay_count < 8} {
  insert_buffer -net [$ctl_root getName] -buffer_cell BUFx6f_ASAP7_75t_L \
    -buffer_name clkbuf_ctl_delay_$ctl_delay_count -net_name clknet_ctl_delay_$ctl_delay_count
  incr ctl_delay_count
  estimate_parasitics -placement
}
utl::info FLW 943 [format "ctl_clk delayed by %d buffers, middle %.1f ps against %.1f ps of core_clk." \
  $ctl_delay_count [clock_midpoint ctl_clk] [clock_midpoint core_clk]]

# ---------------------------------------------------------------------------
# Lane trees against the core tree in shift mode
# ---------------------------------------------------------------------------

# Earliest or latest register clock arrival, slow corner
proc clock_edge {clock which} {
  with_output_to_variable text {
    report_clock_latency -clock $clock -corner slow -digits 1
  }
  regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $text -> early late
  return [set $which]
}

# In shift mode one scan clock drives all six trees, and the gated branches
# of the core tree deepen it, so the shallow lane trees would leave the
# scan clock's skew over 80 ps (87 ps at SS). Each lane tree is delayed at
# its root until its earliest register is within 85 ps of the core tree's
# latest, as estimated before routing. The PHY inputs are timed against the
# lane clock at the pin, so every buffer here costs them hold cells, and a
# tighter target overran their hold budget.
set lane_target_ps 85.0
foreach lane {0 1 2 3} {
  set lane_root [[$block findBTerm lane_clk$lane] getNet]
  set lane_delay_count 0
  while {[clock_edge core_clk late] - [clock_edge lane_clk$lane early] > $lane_target_ps && $lane_delay_count < 4} {
    insert_buffer -net [$lane_root getName] -buffer_cell BUFx6f_ASAP7_75t_L \
      -buffer_name clkbuf_lane${lane}_delay_$lane_delay_count -net_name clknet_lane${lane}_delay_$lane_delay_count
    incr lane_delay_count
    estimate_parasitics -placement
  }
  utl::info FLW 944 [format "lane_clk%d delayed by %d buffers, earliest %.1f ps against %.1f ps latest of core_clk." \
    $lane $lane_delay_count [clock_edge lane_clk$lane early] [clock_edge core_clk late]]
}
