# ===========================================================================
# fill_counters_early.sed  Counters read before the tracker fill is sent
# ===========================================================================

/tracker fill predicts/,/watch_wake(6, 0, 4000.0, lock_time);/ s/^    wait_ctl(40);$/    check_counters("tracker fill");\n    wait_ctl(40);/
