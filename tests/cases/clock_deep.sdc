# ============================================================================
# clock_deep.sdc  Clock of the deep-tree case
# ============================================================================

create_clock -name core_clk -period 889 [get_ports core_clk]
