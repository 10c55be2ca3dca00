# ============================================================================
# shift_clock.sdc  Scan clock alone, for the clock-tree check
# ============================================================================

# The clock check needs every sink clocked, so scan_en and test_mode are left
# free here: held at 1 they would stop the timer at the clock gates.
set clock_ports [get_ports {core_clk ctl_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
source [file join [file dirname [info script]] level.sdc]
create_clock -name scan_clk -period $scan_period -waveform [list 0 [expr {$scan_period / 2}]] $clock_ports

# Same port driver as in the sign-off modes
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_load 5 $clock_ports
