// ============================================================================
// search_gate_binds.sv  Search gate checkers bound by module type
// ============================================================================

bind ICGx1_ASAP7_75t_R search_gate_check u_search_gate_check (
  .clk         (CLK),
  .enable      (ENA),
  .test_enable (SE),
  .gclk        (GCLK)
);

bind pasubio_rx search_link_check u_search_link_check (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .ctl_rst_n  (ctl_rst_n),
  .lane_rst_n ({lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0}),
  .scan_en    (scan_en),
  .test_mode  (test_mode),
  .sb_link_up (sb_link_up)
);
