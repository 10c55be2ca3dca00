# ============================================================================
# shift.sdc  Pasubio-RX scan shift mode for sign-off
# ============================================================================

# Test controls held high in shift mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Clock
# ============================================================================

set clock_ports [get_ports {core_clk ctl_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
source [file join [file dirname [info script]] level.sdc]
create_clock -name scan_clk -period $scan_period -waveform [list 0 [expr {$scan_period / 2}]] $clock_ports
set_clock_uncertainty -setup [setup_uncertainty $scan_period] [get_clocks scan_clk]
set_clock_uncertainty -hold   10 [get_clocks scan_clk]

# ============================================================================
# Drivers and loads
# ============================================================================

# The block's own timing views leave the drivers out, because a timing
# model would count the driving cell into every arc.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Ports
# ============================================================================

# Every port, resets included, is driven or sampled by the tester on scan_clk,
# because test mode bypasses the reset synchronizers. Inputs change between
# 10% and 20% of the period after the edge.
source /opt/signoff/sdc.tcl

set scan_at    [at_mean_arrival scan_clk]
set inputs     [all_inputs -no_clocks]
set inputs     [delete_from_list $inputs [get_ports {scan_en test_mode}]]
set tester_late  [expr {$scan_period / 5}]
set tester_early [expr {$scan_period / 10}]
set_input_delay  {*}$scan_at -max $tester_late  $inputs
set_input_delay  {*}$scan_at -min $tester_early $inputs
set_output_delay {*}$scan_at -max $tester_late  [all_outputs]
set_output_delay {*}$scan_at -min    0 [all_outputs]

# On-chip variation
source [file join [file dirname [info script]] derates.sdc]
