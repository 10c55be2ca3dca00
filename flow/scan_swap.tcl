# ===========================================================================
# scan_swap.tcl  Flip-flops to scan flip-flops of equal drive
# ===========================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan controls
# ---------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Every scan input hangs on one tie until the chains are stitched after
# global placement. The net is kept from repair, which would buffer it.
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_pin  [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie      [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_low]
set tie_net  [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# The scan cell has more pins, so each flip-flop is rebuilt under its own
# name and group. SDFH has only QN, as DFFHQN has, so no output changes
# polarity.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "No scan cell SDFHx${drive} for [$inst getName]."
  }

  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}

set plain [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![string match SDFH* $name]} {
    dict incr plain $name
  }
}

set_dont_touch [get_nets scan_tie_low]
utl::info FLW 923 "Swapped $swapped flip-flops to SDFH."
dict for {name count} $plain {
  utl::info FLW 924 "Left without scan: $count of $name."
}
