# ============================================================================
# level.sdc  Clock periods of the level being built
# ============================================================================

# BLOCK_LEVEL names the level. There is no default, so that no level is ever
# timed at another level's periods.
if {![info exists ::env(BLOCK_LEVEL)]} {
    error "BLOCK_LEVEL is not set: name the level, pasubio_rx or pasubio_rx_1g25"
}
source [file join [file dirname [info script]] level_$::env(BLOCK_LEVEL).sdc]

# Setup uncertainty is 3% of a period, rounded up to 0.1 ps.
proc setup_uncertainty {period} {
    return [expr {(3 * $period + 9) / 10 / 10.0}]
}

set ctl_period [expr {2 * $core_period}]
