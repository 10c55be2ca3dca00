// ============================================================================
// netlist_binds.sv  Clock gate checkers bound to the flat netlist
// ============================================================================

bind ICGx1_ASAP7_75t_R gate_cell_check u_gate_cell_check (
  .clk         (CLK),
  .enable      (ENA),
  .test_enable (SE),
  .gclk        (GCLK)
);

// The netlist holds no module signals to build the table's enables from
bind pasubio_rx clock_gates_top_check #(.TABLE(0)) u_clock_gates_top_check (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .ctl_rst_n  (ctl_rst_n),
  .lane_rst_n ({lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0}),
  .scan_en    (scan_en),
  .test_mode  (test_mode),
  .sb_link_up (sb_link_up)
);
