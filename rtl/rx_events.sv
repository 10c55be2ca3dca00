// ============================================================================
// rx_events.sv  Error counters and interrupt status
// ============================================================================

module rx_events (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         ctl_rst_seen,
  input  logic         cnt_clear_toggle,
  input  logic [17:0]  cnt_clear_mask,
  input  logic         int_clear_toggle,
  input  logic [7:0]   int_clear_mask,
  input  logic [3:0]   ev_hdr_err,
  input  logic [3:0]   ev_overflow,
  input  logic [3:0]   ev_trk_busy,
  input  logic         ev_rect_reject,
  input  logic         ev_desc_drop,
  input  logic         ev_line_err,
  input  logic         ev_sdp_other,
  input  logic         ev_link_up,
  input  logic         ev_link_down,
  input  logic         ev_marker_err,
  output logic [287:0] counters,
  output logic [7:0]   int_status
);

  localparam int COUNTERS = 18;

  logic                cnt_clear_seen;
  logic                int_clear_seen;
  logic                ctl_rst_last;
  logic                cnt_clear;
  logic                int_clear;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [7:0]          int_event;
  logic [7:0]          int_clear_bits;

  // Clear toggle edges
  // The control reset returns both toggles to 0 at its first acting edge,
  // two core cycles after ctl_rst_seen rises, which looks like an edge here.
  // The compare is masked with ctl_rst_seen delayed by one core cycle, so a
  // clear whose toggle flips at the edge that asserts the reset still acts.
  always_ff @(posedge core_clk) begin
    cnt_clear_seen <= cnt_clear_toggle;
    int_clear_seen <= int_clear_toggle;
    ctl_rst_last   <= ctl_rst_seen;
  end

  assign cnt_clear = (cnt_clear_toggle ^ cnt_clear_seen) & ~ctl_rst_last;
  assign int_clear = (int_clear_toggle ^ int_clear_seen) & ~ctl_rst_last;

  // Saturating counters
  assign counter_event = {ev_marker_err,
                          ev_link_down,
                          ev_sdp_other,
                          ev_line_err,
                          ev_desc_drop,
                          ev_rect_reject,
                          ev_trk_busy,
                          ev_overflow,
                          ev_hdr_err};

  assign counter_clear = cnt_clear_mask & {COUNTERS{cnt_clear}};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [15:0] count;
    logic        count_full;

    assign count = counters[16*k +: 16];
    assign count_full = &count;

    // A clear and an event in one cycle leave the count at 1
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        counters[16*k +: 16] <= 16'h0000;
      end else if (counter_clear[k]) begin
        counters[16*k +: 16] <= {15'h0000, counter_event[k]};
      end else if (counter_event[k] && !count_full) begin
        counters[16*k +: 16] <= count + 16'h0001;
      end
    end
  end

  // Interrupt status
  assign int_event = {ev_marker_err,
                      ev_line_err,
                      ev_desc_drop,
                      ev_rect_reject,
                      |ev_hdr_err,
                      |ev_overflow,
                      ev_link_down,
                      ev_link_up};

  assign int_clear_bits = int_clear_mask & {8{int_clear}};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      int_status <= 8'h00;
    end else begin
      int_status <= (int_status & ~int_clear_bits) | int_event;
    end
  end

endmodule
