// ============================================================================
// rtl_binds.sv  Clock gate checkers bound to the RTL by module type
// ============================================================================

bind ICGx1_ASAP7_75t_R gate_cell_check u_gate_cell_check (
  .clk         (CLK),
  .enable      (ENA),
  .test_enable (SE),
  .gclk        (GCLK)
);

bind pasubio_rx clock_gates_top_check #(.TABLE(1)) u_clock_gates_top_check (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .ctl_rst_n  (ctl_rst_n),
  .lane_rst_n ({lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0}),
  .scan_en    (scan_en),
  .test_mode  (test_mode),
  .sb_link_up (sb_link_up)
);

// ============================================================================
// Lane search
// ============================================================================

bind rx_lane gate_enable_check #(.GATE("u_search_gate.u_icg")) u_search_enable_check (
  .clk          (lane_clk),
  .gate_enable  (u_search_gate.u_icg.ENA),
  .table_enable (!locked || lane_flush || lane_rst)
);

bind rx_lane search_isolation_check u_search_isolation_check (
  .clk         (lane_clk),
  .gate_enable (u_search_gate.u_icg.ENA),
  .cut_bits    (cut[189:55]),
  .search_bits (u_search.search_bits)
);

// ============================================================================
// Lane FIFO memories
// ============================================================================

bind lane_fifo gate_enable_check #(.GATE("u_write_gate.u_icg")) u_write_enable_check (
  .clk          (lane_clk),
  .gate_enable  (u_write_gate.u_icg.ENA),
  .table_enable (write || lane_rst)
);

bind lane_fifo gate_enable_check #(.GATE("u_read_gate.u_icg")) u_read_enable_check (
  .clk          (core_clk),
  .gate_enable  (u_read_gate.u_icg.ENA),
  .table_enable (rd_en || core_rst)
);

// ============================================================================
// Descriptor queue memory
// ============================================================================

bind desc_queue gate_enable_check #(.GATE("u_memory_gate.u_icg")) u_memory_enable_check (
  .clk          (core_clk),
  .gate_enable  (u_memory_gate.u_icg.ENA),
  .table_enable (write_memory || (stored_count != 9'd0) || core_rst)
);

// ============================================================================
// Pixel FIFO entries
// ============================================================================

bind pix_fifo gate_enable_check #(.GATE("entries[0].u_entry_gate.u_icg")) u_entry0_enable_check (
  .clk          (core_clk),
  .gate_enable  (entries[0].u_entry_gate.u_icg.ENA),
  .table_enable ((beat_valid && tail == 3'd0) || core_rst)
);

bind pix_fifo gate_enable_check #(.GATE("entries[1].u_entry_gate.u_icg")) u_entry1_enable_check (
  .clk          (core_clk),
  .gate_enable  (entries[1].u_entry_gate.u_icg.ENA),
  .table_enable ((beat_valid && tail == 3'd1) || core_rst)
);

bind pix_fifo gate_enable_check #(.GATE("entries[2].u_entry_gate.u_icg")) u_entry2_enable_check (
  .clk          (core_clk),
  .gate_enable  (entries[2].u_entry_gate.u_icg.ENA),
  .table_enable ((beat_valid && tail == 3'd2) || core_rst)
);

bind pix_fifo gate_enable_check #(.GATE("entries[3].u_entry_gate.u_icg")) u_entry3_enable_check (
  .clk          (core_clk),
  .gate_enable  (entries[3].u_entry_gate.u_icg.ENA),
  .table_enable ((beat_valid && tail == 3'd3) || core_rst)
);

bind pix_fifo gate_enable_check #(.GATE("entries[4].u_entry_gate.u_icg")) u_entry4_enable_check (
  .clk          (core_clk),
  .gate_enable  (entries[4].u_entry_gate.u_icg.ENA),
  .table_enable ((beat_valid && tail == 3'd4) || core_rst)
);
