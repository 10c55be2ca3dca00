# ===========================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ===========================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set chain_count 16
set latch_master  [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Distance along a Hilbert curve over a 1024 by 1024 grid
proc hilbert_index {x y} {
  set side 1024
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Orders cells along the curve over their own bounding box.
proc curve_order {insts} {
  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[$inst getLocation]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set span [expr {max([lindex $xs end] - $x0, [lindex $ys end] - $y0, 1)}]

  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set gx [expr {min(1023, int(1023.0 * ($x - $x0) / $span))}]
    set gy [expr {min(1023, int(1023.0 * ($y - $y0) / $span))}]
    lappend keyed [list [hilbert_index $gx $gy] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# Net driven by a cell output, made if the output is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_${pin}"]
    $iterm connect $net
  }
  return $net
}

# Point of the core nearest a port
proc port_location {bterm} {
  set pin    [[lindex [$bterm getBPins] 0] getBBox]
  set core   [[ord::get_db_block] getCoreArea]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $micron)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $micron)}]
  return [list $x $y]
}

# ---------------------------------------------------------------------------
# Flip-flops by domain
# ---------------------------------------------------------------------------

set domains {ctl_clk core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}
set flop_total 0
foreach clock $domains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
      set domain_of([$inst getName]) $clock
    }
  }
  set ordered($clock) [curve_order $flops]
  incr flop_total [llength $flops]
  utl::info FLW 931 "Domain $clock has [llength $flops] scan flip-flops."
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $flop_total} {
  utl::error FLW 932 "$scan_flops scan flip-flops, but $flop_total found in the clock domains."
}

# ---------------------------------------------------------------------------
# Synchronizer pairs
# ---------------------------------------------------------------------------

# The first stage of a synchronizer may feed no flip-flop or latch but its
# own second stage, so each pair is stitched as one unit, the second stage
# right after the first. No chain end or lockup latch then follows a first
# stage.
array unset ::second_stage
foreach clock $domains {
  foreach flop $ordered($clock) {
    set name [$flop getName]
    if {![string match *stage1* $name]} {
      continue
    }
    set second_name [string map {stage1 stage2} $name]
    if {![info exists domain_of($second_name)] || $domain_of($second_name) ne $clock} {
      utl::error FLW 937 "Synchronizer stage $name has no second stage in $clock."
    }
    set ::second_stage($name) [$block findInst $second_name]
    set is_second($second_name) 1
  }
}

foreach clock $domains {
  set units {}
  foreach flop $ordered($clock) {
    set name [$flop getName]
    if {[info exists is_second($name)]} {
      continue
    }
    if {[info exists ::second_stage($name)]} {
      lappend units [list $flop $::second_stage($name)]
    } else {
      lappend units [list $flop]
    }
  }
  set domain_units($clock) $units
}
utl::info FLW 939 "[array size ::second_stage] synchronizer pairs are stitched first stage to second stage."

# ---------------------------------------------------------------------------
# Share of each domain in each chain
# ---------------------------------------------------------------------------

# Each domain is cut into 16 runs along its curve, one run a chain, and the
# odd flip-flops go to the chains that are shortest so far. A synchronizer
# pair across a cut stays whole in the earlier run.
set extra_start 0
foreach clock $domains {
  set units $domain_units($clock)
  set count [llength $ordered($clock)]
  set base  [expr {$count / $chain_count}]
  set extra [expr {$count % $chain_count}]
  set boundary 0
  set taken 0
  set index 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    incr boundary $base
    if {($chain - $extra_start + $chain_count) % $chain_count < $extra} {
      incr boundary
    }
    set run {}
    while {$index < [llength $units] && $taken < $boundary} {
      set unit [lindex $units $index]
      lappend run $unit
      incr taken [llength $unit]
      incr index
    }
    set share($chain,$clock) $run
  }
  set extra_start [expr {($extra_start + $extra) % $chain_count}]
}

# ---------------------------------------------------------------------------
# Segment order
# ---------------------------------------------------------------------------

# The constraints bound the crossings from ctl_clk and core_clk into the
# lanes and from the lanes into core_clk, but none from one lane to another
# or from a lane to ctl_clk. Each chain therefore runs ctl_clk, lane 3,
# core, lane 2, core, lane 1, core, lane 0, core, with its core share cut
# in four along the curve.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set core  $share($chain,core_clk)
  set piece [expr {([llength $core] + 3) / 4}]
  set chain_segments($chain) [list \
    [list ctl_clk   $share($chain,ctl_clk)] \
    [list lane_clk3 $share($chain,lane_clk3)] \
    [list core_clk  [lrange $core 0 [expr {$piece - 1}]]] \
    [list lane_clk2 $share($chain,lane_clk2)] \
    [list core_clk  [lrange $core $piece [expr {2 * $piece - 1}]]] \
    [list lane_clk1 $share($chain,lane_clk1)] \
    [list core_clk  [lrange $core [expr {2 * $piece}] [expr {3 * $piece - 1}]]] \
    [list lane_clk0 $share($chain,lane_clk0)] \
    [list core_clk  [lrange $core [expr {3 * $piece}] end]]]
}

# Stops the run where a first stage would drive anything but its own
# second stage.
proc check_follower {previous next} {
  if {$previous eq ""} {
    return
  }
  set name [$previous getName]
  if {[info exists ::second_stage($name)] && [$::second_stage($name) getName] ne $next} {
    utl::error FLW 938 "Synchronizer stage $name would drive $next in its chain."
  }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set tie_net [$block findNet scan_tie_low]
foreach iterm [$tie_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tie_inst [$iterm getInst]
  }
}
unset_dont_touch [get_nets scan_tie_low]

set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain position instance kind clock"

set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Input buffer at the port
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  $in_buffer setLocation {*}[port_location $scan_in]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect [$scan_in getNet]
  set previous_net [output_net $in_buffer Y]
  set previous_clock ""
  set previous_inst ""
  set position 0

  foreach segment $chain_segments($chain) {
    lassign $segment clock units
    set flops [concat {*}$units]
    if {[llength $flops] == 0} {
      continue
    }

    # Lockup latch, open while the launching clock is low, in the region of
    # the flip-flop that launches into it
    if {$previous_clock ne "" && $previous_clock ne $clock} {
      check_follower $previous_inst "a lockup latch"
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latch_count]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$block findBTerm $previous_clock] getNet]
      [$latch findITerm D] connect $previous_net
      if {[$previous_inst getGroup] ne "NULL"} {
        [$previous_inst getGroup] addInst $latch
      }
      set previous_net [output_net $latch Q]
      puts $chain_file "$chain $position [$latch getName] latch $previous_clock"
      incr position
      incr latch_count
    }

    foreach flop $flops {
      check_follower $previous_inst [$flop getName]
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set previous_net [output_net $flop QN]
      set previous_inst $flop
      puts $chain_file "$chain $position [$flop getName] flop $clock"
      incr position
    }
    set previous_clock $clock
  }

  # The port loses its tie and gets an output buffer.
  check_follower $previous_inst "scan_out\[$chain\]"
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  $out_buffer setLocation {*}[port_location $scan_out]
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $previous_net
  [$out_buffer findITerm Y] connect $out_net

  utl::info FLW 934 "Chain $chain holds $position cells."
}
close $chain_file

# ---------------------------------------------------------------------------
# Tie removal
# ---------------------------------------------------------------------------

set left [expr {[llength [$tie_net getITerms]] - 1}]
if {$left != 0} {
  utl::error FLW 935 "$left pins still hang on scan_tie_low."
}
odb::dbInst_destroy $tie_inst
odb::dbNet_destroy $tie_net

# Supplies of the lockup latches and port buffers
global_connect

utl::info FLW 936 "Stitched $flop_total flip-flops into $chain_count chains with $latch_count lockup latches."
