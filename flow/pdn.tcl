# ===========================================================================
# pdn.tcl  Power grid from M1 rails to M9 pins
# ===========================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# M8 and M9 carry only power and are fed at the chip's bumps alone, so both
# are dense straps below the deck's 2 um width limit. M9 runs two straps of
# each net in every 12 um, which puts a VDD strap at x = 15 + 60i and a VSS
# strap at x = 45 + 60i under the bump columns.

add_pdn_stripe -grid core -layer M1 -width 0.018                                              -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018                                              -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch  5.40 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.800 -spacing 1.200 -pitch 12.00 -offset 4.920 -nets {VSS VSS VDD VDD}

# Default via arrays break cut spacing on V6 and V8, so those connections
# get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Memory grid
# ---------------------------------------------------------------------------

# Memory supply pins run across the cell on M4, so upright M5 straps over
# each memory cross all of them.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_masters [[$inst getMaster] getName]
  }
}

define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memory_masters] \
  -halo [lrepeat 4 $::env(MEMORY_HALO)]

add_pdn_stripe  -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.540
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
