# ===========================================================================
# search_gate_test_high.sed  Lane 0 search gate test enable tied high
# ===========================================================================

/rx_lane #(.SEARCH_OFFSETS(SEARCH_OFFSETS)) u_lane0 (/,/);/ s/\.test_enable (test_enable)/.test_enable (1'b1)/
