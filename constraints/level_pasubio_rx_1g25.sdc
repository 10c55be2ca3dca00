# ============================================================================
# level_pasubio_rx_1g25.sdc  Clock periods of the 1.25 GHz speed grade
# ============================================================================

# Periods in ps. Every other figure of the constraints is derived from these.
set core_period 800
set lane_period 2963
set scan_period 5000
