// ============================================================================
// pasubio_rx.sv  Pasubio-RX link receiver top level
// ============================================================================

module pasubio_rx #(
  parameter int SEARCH_OFFSETS = rx_pkg::SEARCH_OFFSETS_DEFAULT
) (
  // West edge
  input  logic         lane_clk0,
  input  logic         lane_clk1,
  input  logic         lane_clk2,
  input  logic         lane_clk3,
  input  logic         lane_rst_n0,
  input  logic         lane_rst_n1,
  input  logic         lane_rst_n2,
  input  logic         lane_rst_n3,
  input  logic [39:0]  phy_lane0_data,
  input  logic [39:0]  phy_lane1_data,
  input  logic [39:0]  phy_lane2_data,
  input  logic [39:0]  phy_lane3_data,

  // East edge
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pix_sof,
  output logic         pix_eol,
  output logic [127:0] pix_data,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [63:0]  desc_data,

  // South edge, clocks and resets
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,

  // South edge, AXI4-Lite
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // South edge, sideband and test
  input  logic         sb_wake,
  output logic         sb_irq,
  output logic         sb_link_up,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --- Domain resets --------------------------------------------------------

  logic       core_rst;
  logic       ctl_rst;
  logic [3:0] lane_rst;
  logic       test_enable;

  reset_sync u_rst_core (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst)
  );

  reset_sync u_rst_ctl (
    .clk         (ctl_clk),
    .rst_n_async (ctl_rst_n),
    .test_mode   (test_mode),
    .rst         (ctl_rst)
  );

  reset_sync u_rst_lane0 (
    .clk         (lane_clk0),
    .rst_n_async (lane_rst_n0),
    .test_mode   (test_mode),
    .rst         (lane_rst[0])
  );

  reset_sync u_rst_lane1 (
    .clk         (lane_clk1),
    .rst_n_async (lane_rst_n1),
    .test_mode   (test_mode),
    .rst         (lane_rst[1])
  );

  reset_sync u_rst_lane2 (
    .clk         (lane_clk2),
    .rst_n_async (lane_rst_n2),
    .test_mode   (test_mode),
    .rst         (lane_rst[2])
  );

  reset_sync u_rst_lane3 (
    .clk         (lane_clk3),
    .rst_n_async (lane_rst_n3),
    .test_mode   (test_mode),
    .rst         (lane_rst[3])
  );

  // Clock gates open in test
  assign test_enable = scan_en | test_mode;

  // Chains are stitched after placement
  assign scan_out = 16'h0000;

  // --- Lane front ends ------------------------------------------------------

  logic [3:0]        lane_flush;
  logic [3:0]        lane_locked;
  logic [3:0]        wr_valid;
  logic [3:0][127:0] wr_payload;
  logic [3:0][3:0]   wr_flags;
  logic [3:0][3:0]   wr_seq;
  logic [3:0]        lane_hdr_err;
  logic [3:0]        lane_trk_busy;
  logic [3:0]        lock_count;

  rx_lane #(.SEARCH_OFFSETS(SEARCH_OFFSETS)) u_lane0 (
    .lane_clk    (lane_clk0),
    .lane_rst    (lane_rst[0]),
    .test_enable (test_enable),
    .phy_data    (phy_lane0_data),
    .lane_flush  (lane_flush[0]),
    .lock_count  (lock_count),
    .wr_valid    (wr_valid[0]),
    .wr_payload  (wr_payload[0]),
    .wr_flags    (wr_flags[0]),
    .wr_seq      (wr_seq[0]),
    .locked      (lane_locked[0]),
    .ev_hdr_err  (lane_hdr_err[0]),
    .ev_trk_busy (lane_trk_busy[0])
  );

  rx_lane #(.SEARCH_OFFSETS(SEARCH_OFFSETS)) u_lane1 (
    .lane_clk    (lane_clk1),
    .lane_rst    (lane_rst[1]),
    .test_enable (test_enable),
    .phy_data    (phy_lane1_data),
    .lane_flush  (lane_flush[1]),
    .lock_count  (lock_count),
    .wr_valid    (wr_valid[1]),
    .wr_payload  (wr_payload[1]),
    .wr_flags    (wr_flags[1]),
    .wr_seq      (wr_seq[1]),
    .locked      (lane_locked[1]),
    .ev_hdr_err  (lane_hdr_err[1]),
    .ev_trk_busy (lane_trk_busy[1])
  );

  rx_lane #(.SEARCH_OFFSETS(SEARCH_OFFSETS)) u_lane2 (
    .lane_clk    (lane_clk2),
    .lane_rst    (lane_rst[2]),
    .test_enable (test_enable),
    .phy_data    (phy_lane2_data),
    .lane_flush  (lane_flush[2]),
    .lock_count  (lock_count),
    .wr_valid    (wr_valid[2]),
    .wr_payload  (wr_payload[2]),
    .wr_flags    (wr_flags[2]),
    .wr_seq      (wr_seq[2]),
    .locked      (lane_locked[2]),
    .ev_hdr_err  (lane_hdr_err[2]),
    .ev_trk_busy (lane_trk_busy[2])
  );

  rx_lane #(.SEARCH_OFFSETS(SEARCH_OFFSETS)) u_lane3 (
    .lane_clk    (lane_clk3),
    .lane_rst    (lane_rst[3]),
    .test_enable (test_enable),
    .phy_data    (phy_lane3_data),
    .lane_flush  (lane_flush[3]),
    .lock_count  (lock_count),
    .wr_valid    (wr_valid[3]),
    .wr_payload  (wr_payload[3]),
    .wr_flags    (wr_flags[3]),
    .wr_seq      (wr_seq[3]),
    .locked      (lane_locked[3]),
    .ev_hdr_err  (lane_hdr_err[3]),
    .ev_trk_busy (lane_trk_busy[3])
  );

  // --- Lane FIFOs -----------------------------------------------------------

  logic              flush_req;
  logic [3:0]        flush_ack;
  logic              rd_clear;
  logic              rd_load;
  logic [3:0][6:0]   rd_load_addr;
  logic [3:0]        rd_en;
  logic [3:0][6:0]   rd_level;
  logic [3:0][127:0] rd_payload;
  logic [3:0][3:0]   rd_flags;
  logic [3:0]        mk_valid;
  logic [3:0][6:0]   mk_ptr;
  logic [3:0][3:0]   mk_seq;
  logic [3:0]        locked_core;
  logic [3:0]        lane_rst_core;
  logic [3:0]        ev_hdr_err;
  logic [3:0]        ev_trk_busy;
  logic [3:0]        ev_overflow;

  lane_fifo u_fifo0 (
    .lane_clk         (lane_clk0),
    .lane_rst         (lane_rst[0]),
    .lane_rst_n       (lane_rst_n0),
    .test_enable      (test_enable),
    .wr_valid         (wr_valid[0]),
    .wr_payload       (wr_payload[0]),
    .wr_flags         (wr_flags[0]),
    .wr_seq           (wr_seq[0]),
    .lane_locked      (lane_locked[0]),
    .ev_hdr_err       (lane_hdr_err[0]),
    .ev_trk_busy      (lane_trk_busy[0]),
    .lane_flush       (lane_flush[0]),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .flush_req        (flush_req),
    .flush_ack        (flush_ack[0]),
    .rd_clear         (rd_clear),
    .rd_load          (rd_load),
    .rd_load_addr     (rd_load_addr[0]),
    .rd_en            (rd_en[0]),
    .rd_level         (rd_level[0]),
    .rd_payload       (rd_payload[0]),
    .rd_flags         (rd_flags[0]),
    .mk_valid         (mk_valid[0]),
    .mk_ptr           (mk_ptr[0]),
    .mk_seq           (mk_seq[0]),
    .locked_core      (locked_core[0]),
    .lane_rst_core    (lane_rst_core[0]),
    .ev_hdr_err_core  (ev_hdr_err[0]),
    .ev_trk_busy_core (ev_trk_busy[0]),
    .ev_overflow_core (ev_overflow[0])
  );

  lane_fifo u_fifo1 (
    .lane_clk         (lane_clk1),
    .lane_rst         (lane_rst[1]),
    .lane_rst_n       (lane_rst_n1),
    .test_enable      (test_enable),
    .wr_valid         (wr_valid[1]),
    .wr_payload       (wr_payload[1]),
    .wr_flags         (wr_flags[1]),
    .wr_seq           (wr_seq[1]),
    .lane_locked      (lane_locked[1]),
    .ev_hdr_err       (lane_hdr_err[1]),
    .ev_trk_busy      (lane_trk_busy[1]),
    .lane_flush       (lane_flush[1]),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .flush_req        (flush_req),
    .flush_ack        (flush_ack[1]),
    .rd_clear         (rd_clear),
    .rd_load          (rd_load),
    .rd_load_addr     (rd_load_addr[1]),
    .rd_en            (rd_en[1]),
    .rd_level         (rd_level[1]),
    .rd_payload       (rd_payload[1]),
    .rd_flags         (rd_flags[1]),
    .mk_valid         (mk_valid[1]),
    .mk_ptr           (mk_ptr[1]),
    .mk_seq           (mk_seq[1]),
    .locked_core      (locked_core[1]),
    .lane_rst_core    (lane_rst_core[1]),
    .ev_hdr_err_core  (ev_hdr_err[1]),
    .ev_trk_busy_core (ev_trk_busy[1]),
    .ev_overflow_core (ev_overflow[1])
  );

  lane_fifo u_fifo2 (
    .lane_clk         (lane_clk2),
    .lane_rst         (lane_rst[2]),
    .lane_rst_n       (lane_rst_n2),
    .test_enable      (test_enable),
    .wr_valid         (wr_valid[2]),
    .wr_payload       (wr_payload[2]),
    .wr_flags         (wr_flags[2]),
    .wr_seq           (wr_seq[2]),
    .lane_locked      (lane_locked[2]),
    .ev_hdr_err       (lane_hdr_err[2]),
    .ev_trk_busy      (lane_trk_busy[2]),
    .lane_flush       (lane_flush[2]),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .flush_req        (flush_req),
    .flush_ack        (flush_ack[2]),
    .rd_clear         (rd_clear),
    .rd_load          (rd_load),
    .rd_load_addr     (rd_load_addr[2]),
    .rd_en            (rd_en[2]),
    .rd_level         (rd_level[2]),
    .rd_payload       (rd_payload[2]),
    .rd_flags         (rd_flags[2]),
    .mk_valid         (mk_valid[2]),
    .mk_ptr           (mk_ptr[2]),
    .mk_seq           (mk_seq[2]),
    .locked_core      (locked_core[2]),
    .lane_rst_core    (lane_rst_core[2]),
    .ev_hdr_err_core  (ev_hdr_err[2]),
    .ev_trk_busy_core (ev_trk_busy[2]),
    .ev_overflow_core (ev_overflow[2])
  );

  lane_fifo u_fifo3 (
    .lane_clk         (lane_clk3),
    .lane_rst         (lane_rst[3]),
    .lane_rst_n       (lane_rst_n3),
    .test_enable      (test_enable),
    .wr_valid         (wr_valid[3]),
    .wr_payload       (wr_payload[3]),
    .wr_flags         (wr_flags[3]),
    .wr_seq           (wr_seq[3]),
    .lane_locked      (lane_locked[3]),
    .ev_hdr_err       (lane_hdr_err[3]),
    .ev_trk_busy      (lane_trk_busy[3]),
    .lane_flush       (lane_flush[3]),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .flush_req        (flush_req),
    .flush_ack        (flush_ack[3]),
    .rd_clear         (rd_clear),
    .rd_load          (rd_load),
    .rd_load_addr     (rd_load_addr[3]),
    .rd_en            (rd_en[3]),
    .rd_level         (rd_level[3]),
    .rd_payload       (rd_payload[3]),
    .rd_flags         (rd_flags[3]),
    .mk_valid         (mk_valid[3]),
    .mk_ptr           (mk_ptr[3]),
    .mk_seq           (mk_seq[3]),
    .locked_core      (locked_core[3]),
    .lane_rst_core    (lane_rst_core[3]),
    .ev_hdr_err_core  (ev_hdr_err[3]),
    .ev_trk_busy_core (ev_trk_busy[3]),
    .ev_overflow_core (ev_overflow[3])
  );

  // --- Deskew ---------------------------------------------------------------

  logic         link_awake;
  logic         credit_parser;
  logic         credit_output;
  logic         blk_valid;
  logic [127:0] blk_payload;
  logic [3:0]   blk_flags;
  logic         stream_restart;
  logic [1:0]   link_state;
  logic         link_up;
  logic [3:0]   lanes_locked;
  logic         ev_link_up;
  logic         ev_link_down;
  logic         ev_marker_err;

  rx_deskew u_deskew (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .link_awake       (link_awake),
    .flush_req        (flush_req),
    .flush_ack        (flush_ack),
    .rd_clear         (rd_clear),
    .rd_load          (rd_load),
    .rd_load_addr     (rd_load_addr),
    .rd_en            (rd_en),
    .rd_level         (rd_level),
    .rd_payload       (rd_payload),
    .rd_flags         (rd_flags),
    .mk_valid         (mk_valid),
    .mk_ptr           (mk_ptr),
    .mk_seq           (mk_seq),
    .locked_core      (locked_core),
    .lane_rst_core    (lane_rst_core),
    .ev_overflow_core (ev_overflow),
    .credit_parser    (credit_parser),
    .credit_output    (credit_output),
    .blk_valid        (blk_valid),
    .blk_payload      (blk_payload),
    .blk_flags        (blk_flags),
    .stream_restart   (stream_restart),
    .link_state       (link_state),
    .link_up          (link_up),
    .lanes_locked     (lanes_locked),
    .ev_link_up       (ev_link_up),
    .ev_link_down     (ev_link_down),
    .ev_marker_err    (ev_marker_err)
  );

  // --- Parser and pixel port ------------------------------------------------

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_sof;
  logic         beat_eol;
  logic         rect_valid;
  logic [13:0]  rect_x;
  logic [13:0]  rect_y;
  logic [13:0]  rect_w;
  logic [13:0]  rect_h;
  logic [7:0]   rect_tag;
  logic         ev_line_err;
  logic         ev_sdp_other;

  rx_parser u_parser (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .blk_valid      (blk_valid),
    .blk_payload    (blk_payload),
    .blk_flags      (blk_flags),
    .stream_restart (stream_restart),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_sof       (beat_sof),
    .beat_eol       (beat_eol),
    .blk_consumed   (credit_parser),
    .rect_valid     (rect_valid),
    .rect_x         (rect_x),
    .rect_y         (rect_y),
    .rect_w         (rect_w),
    .rect_h         (rect_h),
    .rect_tag       (rect_tag),
    .ev_line_err    (ev_line_err),
    .ev_sdp_other   (ev_sdp_other)
  );

  pix_fifo u_pix_fifo (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .test_enable   (test_enable),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_sof      (beat_sof),
    .beat_eol      (beat_eol),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .pix_data      (pix_data),
    .credit_return (credit_output)
  );

  // --- Rectangles and descriptors -------------------------------------------

  logic [13:0] panel_width;
  logic [13:0] panel_height;
  logic        desc_in_valid;
  logic [63:0] desc_in_data;
  logic [8:0]  queue_level;
  logic        ev_rect_reject;
  logic        ev_desc_drop;

  rx_region u_region (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .panel_width    (panel_width),
    .panel_height   (panel_height),
    .rect_valid     (rect_valid),
    .rect_x         (rect_x),
    .rect_y         (rect_y),
    .rect_w         (rect_w),
    .rect_h         (rect_h),
    .rect_tag       (rect_tag),
    .desc_in_valid  (desc_in_valid),
    .desc_in_data   (desc_in_data),
    .ev_rect_reject (ev_rect_reject)
  );

  desc_queue u_queue (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .test_enable   (test_enable),
    .desc_in_valid (desc_in_valid),
    .desc_in_data  (desc_in_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .queue_level   (queue_level),
    .ev_desc_drop  (ev_desc_drop)
  );

  // --- Counters and registers -----------------------------------------------

  logic         cnt_clear_toggle;
  logic [17:0]  cnt_clear_mask;
  logic         int_clear_toggle;
  logic [7:0]   int_clear_mask;
  logic [287:0] counters;
  logic [7:0]   int_status;

  rx_events u_events (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .ctl_rst_seen     (ctl_rst),
    .cnt_clear_toggle (cnt_clear_toggle),
    .cnt_clear_mask   (cnt_clear_mask),
    .int_clear_toggle (int_clear_toggle),
    .int_clear_mask   (int_clear_mask),
    .ev_hdr_err       (ev_hdr_err),
    .ev_overflow      (ev_overflow),
    .ev_trk_busy      (ev_trk_busy),
    .ev_rect_reject   (ev_rect_reject),
    .ev_desc_drop     (ev_desc_drop),
    .ev_line_err      (ev_line_err),
    .ev_sdp_other     (ev_sdp_other),
    .ev_link_up       (ev_link_up),
    .ev_link_down     (ev_link_down),
    .ev_marker_err    (ev_marker_err),
    .counters         (counters),
    .int_status       (int_status)
  );

  rx_regs u_regs (
    .ctl_clk          (ctl_clk),
    .ctl_rst          (ctl_rst),
    .axi_awaddr       (axi_awaddr),
    .axi_awprot       (axi_awprot),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arprot       (axi_arprot),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .sb_wake          (sb_wake),
    .sb_irq           (sb_irq),
    .sb_link_up       (sb_link_up),
    .link_awake       (link_awake),
    .panel_width      (panel_width),
    .panel_height     (panel_height),
    .lock_count       (lock_count),
    .cnt_clear_toggle (cnt_clear_toggle),
    .cnt_clear_mask   (cnt_clear_mask),
    .int_clear_toggle (int_clear_toggle),
    .int_clear_mask   (int_clear_mask),
    .counters         (counters),
    .int_status       (int_status),
    .lanes_locked     (lanes_locked),
    .link_state       (link_state),
    .link_up          (link_up),
    .queue_level      (queue_level)
  );

endmodule
