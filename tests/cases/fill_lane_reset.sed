# ===========================================================================
# fill_lane_reset.sed  Lane 1 reset as the tracker fill starts
# ===========================================================================

/tracker fill predicts/,/watch_wake(6, 0, 4000.0, lock_time);/ s/^    lane_running = 4'hF;$/    lane_running = 4'hF;\n    pulse_lane_reset(1, 4);/
