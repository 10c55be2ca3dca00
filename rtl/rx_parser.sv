// ============================================================================
// rx_parser.sv  Block stream decode into pixel beats
// ============================================================================

module rx_parser
  import rx_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,

  // Block stream
  input  logic         blk_valid,
  input  logic [127:0] blk_payload,
  input  logic [3:0]   blk_flags,
  input  logic         stream_restart,

  // Pixel beats
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_sof,
  output logic         beat_eol,
  output logic         blk_consumed,

  // Rectangles
  output logic         rect_valid,
  output logic [13:0]  rect_x,
  output logic [13:0]  rect_y,
  output logic [13:0]  rect_w,
  output logic [13:0]  rect_h,
  output logic [7:0]   rect_tag,

  // Events
  output logic         ev_line_err,
  output logic         ev_sdp_other
);

  logic        is_control;
  logic [7:0]  block_type;
  logic        is_frame_start;
  logic        is_line_start;
  logic        is_line_end;
  logic        is_sdp;
  logic        is_rect;
  logic        is_beat;
  logic        line_error;

  logic        line_open;
  logic [15:0] beats_left;
  logic        sof_pending;
  logic [7:0]  frame_tag;

  // --- Block decode ---------------------------------------------------------

  // A block with a header error is passed on as data, even when its
  // control flag is set.
  assign is_control = blk_valid & blk_flags[FLAG_CONTROL] & ~blk_flags[FLAG_HDR_ERR];
  assign block_type = blk_payload[7:0];

  assign is_frame_start = is_control & (block_type == TYPE_FRAME_START);
  assign is_line_start  = is_control & (block_type == TYPE_LINE_START);
  assign is_line_end    = is_control & (block_type == TYPE_LINE_END);
  assign is_sdp         = is_control & (block_type == TYPE_SDP);
  assign is_rect        = is_sdp & (blk_payload[15:8] == SDP_RECT);

  assign is_beat = blk_valid & ~is_control & (beats_left != 16'd0);

  assign line_error = (is_line_start & line_open) | (is_line_end & (beats_left != 16'd0));

  // --- Line and frame state -------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      line_open  <= 1'b0;
      beats_left <= 16'd0;
    end
    else if (stream_restart) begin
      line_open  <= 1'b0;
      beats_left <= 16'd0;
    end
    else if (is_line_start) begin
      line_open  <= 1'b1;
      beats_left <= blk_payload[23:8];
    end
    else if (is_line_end) begin
      line_open  <= 1'b0;
      beats_left <= 16'd0;
    end
    else if (is_beat) begin
      beats_left <= beats_left - 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      frame_tag   <= 8'd0;
      sof_pending <= 1'b0;
    end
    else if (is_frame_start) begin
      frame_tag   <= frame_tag + 8'd1;
      sof_pending <= 1'b1;
    end
    else if (is_beat) begin
      sof_pending <= 1'b0;
    end
  end

  // --- Pixel beat -----------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      beat_valid   <= 1'b0;
      blk_consumed <= 1'b0;
    end
    else begin
      beat_valid   <= is_beat;
      blk_consumed <= blk_valid & ~is_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_data <= blk_payload;
    beat_sof  <= sof_pending;
    beat_eol  <= (beats_left == 16'd1);
  end

  // --- Rectangle packet -----------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rect_valid <= 1'b0;
    end
    else begin
      rect_valid <= is_rect;
    end
  end

  always_ff @(posedge core_clk) begin
    rect_x   <= blk_payload[29:16];
    rect_y   <= blk_payload[45:32];
    rect_w   <= blk_payload[61:48];
    rect_h   <= blk_payload[77:64];
    rect_tag <= frame_tag;
  end

  // --- Events ---------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ev_line_err  <= 1'b0;
      ev_sdp_other <= 1'b0;
    end
    else begin
      ev_line_err  <= line_error;
      ev_sdp_other <= is_sdp & ~is_rect;
    end
  end

endmodule
