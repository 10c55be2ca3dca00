# ============================================================================
# views_shift.sdc  Scan shift constraints for the block's own timing views
# ============================================================================

# Same as the shift mode, without port drivers
set ::views_without_drivers 1
source [file join [file dirname [info script]] shift.sdc]

# One clock for each clock port. The timing model relates every arc to the
# first source of a clock only, so with scan_clk on all six ports it would
# leave five clock pins without arcs or insertion delay. The clocks share
# the period and waveform, so they stay synchronous. The port budgets go
# with scan_clk, which a model does not need.
foreach port {core_clk ctl_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    create_clock -name scan_$port -period $scan_period -waveform [list 0 [expr {$scan_period / 2}]] [get_ports $port]
}
