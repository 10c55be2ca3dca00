# ============================================================================
# level_pasubio_rx.sdc  Clock periods of the 1.125 GHz level
# ============================================================================

# Periods in ps. Every other figure of the constraints is derived from these.
set core_period 889
set lane_period 2963
set scan_period 5000
