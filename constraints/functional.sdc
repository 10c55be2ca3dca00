# ============================================================================
# functional.sdc  Pasubio-RX functional clocks, ports and crossings
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

source [file join [file dirname [info script]] level.sdc]

# core_clk and ctl_clk
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name ctl_clk  -period $ctl_period  -waveform [list 0 [expr {$ctl_period / 2.0}]]  [get_ports ctl_clk]

# Lane clocks
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period $lane_period [get_ports lane_clk$lane]
}

# Uncertainty
set core_setup [setup_uncertainty $core_period]
set ctl_setup  [setup_uncertainty $ctl_period]
set lane_clocks [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty -setup $core_setup [get_clocks core_clk]
set_clock_uncertainty -setup $ctl_setup  [get_clocks ctl_clk]
set_clock_uncertainty -setup [setup_uncertainty $lane_period] $lane_clocks
set_clock_uncertainty -hold  10.0 [all_clocks]

# core_clk and ctl_clk may reach their ports up to 10 ps apart, which adds
# to the uncertainty of every path between them, in both directions.
set_clock_uncertainty -from core_clk -to ctl_clk  -setup [expr {(10 * $ctl_setup + 100) / 10.0}]
set_clock_uncertainty -from ctl_clk  -to core_clk -setup [expr {(10 * $core_setup + 100) / 10.0}]
set_clock_uncertainty -from core_clk -to ctl_clk  -hold  20.0
set_clock_uncertainty -from ctl_clk  -to core_clk -hold  20.0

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
# West edge, PHY lanes
# ============================================================================

foreach lane {0 1 2 3} {
    set_input_delay -clock lane_clk$lane -max 1190 [get_ports phy_lane${lane}_data*]
    set_input_delay -clock lane_clk$lane -min  100 [get_ports phy_lane${lane}_data*]
}

# ============================================================================
# East edge, pixel stream and descriptors
# ============================================================================

source /opt/signoff/sdc.tcl

set core_at    [at_mean_arrival core_clk]
set east_in    [get_ports -filter "direction == input"  {pix_* desc_*}]
set east_out   [get_ports -filter "direction == output" {pix_* desc_*}]
set_input_delay  {*}$core_at -max 355 $east_in
set_input_delay  {*}$core_at -min   0 $east_in
set_output_delay {*}$core_at -max 355 $east_out
set_output_delay {*}$core_at -min -25 $east_out

# ============================================================================
# South edge, AXI4-Lite and sideband
# ============================================================================

set ctl_at     [at_mean_arrival ctl_clk]
set south_in   [get_ports -filter "direction == input"  {axi_* sb_*}]
set south_out  [get_ports -filter "direction == output" {axi_* sb_*}]
set_input_delay  {*}$ctl_at -max 710 $south_in
set_input_delay  {*}$ctl_at -min   0 $south_in
set_output_delay {*}$ctl_at -max 710 $south_out
set_output_delay {*}$ctl_at -min   0 $south_out

# ============================================================================
# Scan ports
# ============================================================================

# The chains are idle here, but scan_in and scan_out still reach flip-flops
# of every domain. They get half a core period so that no port is left
# unconstrained; the crossing bounds below cover the chain ends in other domains.
set scan_in     [get_ports scan_in*]
set scan_out    [get_ports scan_out*]
set scan_budget [expr {$core_period / 2}]
set_input_delay  {*}$core_at -max $scan_budget $scan_in
set_input_delay  {*}$core_at -min 0            $scan_in
set_output_delay {*}$core_at -max $scan_budget $scan_out
set_output_delay {*}$core_at -min 0            $scan_out

# ============================================================================
# Lane and core crossings
# ============================================================================

foreach lane {lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    # Gray write pointer, lock, flush acknowledge and event toggles enter
    # two-stage synchronizers, and the flag store and marker record are read
    # behind them. One core period keeps pointer bits within one code.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $lane] -to [get_clocks core_clk]
    # Gray read pointer and flush request enter the lane's synchronizers.
    # One core period keeps their bits within one code.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $lane]
    # The clocks are asynchronous, so hold has no meaning across the crossing.
    set_false_path -hold -from [get_clocks $lane] -to [get_clocks core_clk]
    # The clocks are asynchronous, so hold has no meaning across the crossing.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $lane]
}

# ============================================================================
# Control to lane
# ============================================================================

foreach lane {lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    # LOCK_COUNT is static and sampled by the lane only while it is held in
    # flush, so one lane period is ample.
    set_max_delay $lane_period -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks $lane]
    # LOCK_COUNT is static, so hold has no meaning on this crossing.
    set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks $lane]
}

# ============================================================================
# Reset ports
# ============================================================================

# Each reset is asynchronous at its port and enters a two-stage synchronizer,
# and each lane reset enters a second one on core_clk. In test mode it
# bypasses the synchronizer and reaches every register of its domain. The
# input delay only anchors the path, and the bound below, one period of the
# port's clock, replaces the clocked check.
set_input_delay 0 -clock core_clk  [get_ports core_rst_n]
set_input_delay 0 -clock ctl_clk   [get_ports ctl_rst_n]
foreach lane {0 1 2 3} {
    set_input_delay 0 -clock lane_clk$lane [get_ports lane_rst_n$lane]
}

# Asynchronous reset of the core domain
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous reset of the core domain, hold not timed
set_false_path -hold                             -from [get_ports core_rst_n]
# Asynchronous reset of the control domain
set_max_delay $ctl_period  -ignore_clock_latency -from [get_ports ctl_rst_n]
# Asynchronous reset of the control domain, hold not timed
set_false_path -hold                             -from [get_ports ctl_rst_n]
foreach lane {0 1 2 3} {
    # Asynchronous reset of one lane
    set_max_delay $lane_period -ignore_clock_latency -from [get_ports lane_rst_n$lane]
    # Asynchronous reset of one lane, hold not timed
    set_false_path -hold                             -from [get_ports lane_rst_n$lane]
}
