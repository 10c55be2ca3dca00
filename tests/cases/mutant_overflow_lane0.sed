# ===========================================================================
# mutant_overflow_lane0.sed  Lane 0 overflow event never reaches the core
# ===========================================================================

# Port-equivalent to lane 0's overflow toggle stuck at 0, which the shared
# lane_fifo module cannot hold for one instance only
s/^  logic \[3:0\]        ev_overflow;$/&\n  logic              ev_overflow_lane0;\n\n  assign ev_overflow[0] = 1'b0;/
s/^    \.ev_overflow_core (ev_overflow\[0\])$/    .ev_overflow_core (ev_overflow_lane0)/
