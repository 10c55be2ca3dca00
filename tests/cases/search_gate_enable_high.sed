# ===========================================================================
# search_gate_enable_high.sed  Search gate enable tied high in every lane
# ===========================================================================

s/^  assign search_enable = !locked || lane_flush || lane_rst;$/  assign search_enable = 1'b1;/
