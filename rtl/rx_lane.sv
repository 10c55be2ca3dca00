// ============================================================================
// rx_lane.sv  Lane front end from PHY word to FIFO write
// ============================================================================

module rx_lane
  import rx_pkg::*;
#(
  parameter int SEARCH_OFFSETS = 33
) (
  input  logic         lane_clk,
  input  logic         lane_rst,
  input  logic         test_enable,
  input  logic [39:0]  phy_data,
  input  logic         lane_flush,
  input  logic [3:0]   lock_count,
  output logic         wr_valid,
  output logic [127:0] wr_payload,
  output logic [3:0]   wr_flags,
  output logic [3:0]   wr_seq,
  output logic         locked,
  output logic         ev_hdr_err,
  output logic         ev_trk_busy
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // The window reaches 58 seed bits behind the earliest block start
  localparam int WORD_BITS    = 40;
  localparam int CUT_BITS     = 190;
  localparam int HISTORY_BITS = CUT_BITS - 1;
  localparam int WINDOW_BITS  = WORD_BITS + HISTORY_BITS;

  // Position of the last bit of search block 0 in word 0
  localparam logic [7:0] SEARCH_START = 8'd134;

  // Target advance after a cut, one word already spent
  localparam logic [7:0] CUT_ADVANCE  = 8'd92;

  // Distance from the lock block's search cut to the end of the next block
  localparam logic [7:0] LOCK_ADVANCE = 8'd49;

  // ==========================================================================
  // Capture (L1)
  // ==========================================================================

  logic [WORD_BITS-1:0]    word;
  logic [HISTORY_BITS-1:0] history;
  logic [WINDOW_BITS-1:0]  window;

  always_ff @(posedge lane_clk) begin
    word    <= phy_data;
    history <= {word, history[HISTORY_BITS-1:WORD_BITS]};
  end

  assign window = {word, history};

  // ==========================================================================
  // Cut position
  // ==========================================================================

  // target is the last bit of the next cut, counted from bit 0 of word
  logic [7:0] target;
  logic       cut_now;
  logic       lock_now;
  logic       lock_lost;
  logic [7:0] lock_offset;
  logic [5:0] cut_target;

  assign cut_now = target < 8'd40;

  always_ff @(posedge lane_clk) begin
    if (lane_rst || lane_flush) begin
      target <= SEARCH_START;
    end else if (lock_now) begin
      target <= 8'(cut_target) + lock_offset + LOCK_ADVANCE;
    end else if (lock_lost) begin
      target <= SEARCH_START;
    end else if (cut_now) begin
      target <= target + CUT_ADVANCE;
    end else begin
      target <= target - 8'd40;
    end
  end

  // ==========================================================================
  // Gearbox (L2)
  // ==========================================================================

  // cut holds the 190 stream bits that end at the target bit
  logic [CUT_BITS-1:0] cut;
  logic                search_cut;
  logic                block_cut;

  always_ff @(posedge lane_clk) begin
    if (cut_now) begin
      cut        <= window[{2'b00, target[5:0]} +: CUT_BITS];
      cut_target <= target[5:0];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_rst || lane_flush) begin
      search_cut <= 1'b0;
      block_cut  <= 1'b0;
    end else begin
      search_cut <= cut_now && !locked;
      block_cut  <= cut_now && locked;
    end
  end

  // ==========================================================================
  // Lock search
  // ==========================================================================

  logic         search_enable;
  logic         search_clk;
  logic [134:0] search_input;
  logic lock_found;
  logic pass_dropped;

  // Search state is cleared at lock, so the gate may stop it until unlock
  assign search_enable = !locked || lane_flush || lane_rst;

  // The slots see zeros, which no header matches, while the gate holds them
  assign search_input = cut[CUT_BITS-1:CUT_BITS-135] & {135{search_enable}};

  clock_gate u_search_gate (
    .clk         (lane_clk),
    .enable      (search_enable),
    .test_enable (test_enable),
    .gclk        (search_clk)
  );

  lane_search #(
    .SEARCH_OFFSETS (SEARCH_OFFSETS)
  ) u_search (
    .clk          (search_clk),
    .rst          (lane_rst),
    .flush        (lane_flush),
    .lock_count   (lock_count),
    .evaluate     (search_cut),
    .search_bits  (search_input),
    .lock_found   (lock_found),
    .lock_offset  (lock_offset),
    .pass_dropped (pass_dropped)
  );

  assign lock_now = lock_found;

  // ==========================================================================
  // Descrambler and flags (L3)
  // ==========================================================================

  logic [3:0]   header;
  logic [185:0] scrambled;
  logic [127:0] payload;
  logic         header_error;
  logic         control;

  assign header = cut[61:58];

  // Seed is the 58 payload bits just ahead of this header
  assign scrambled = {cut[CUT_BITS-1:62], cut[57:0]};

  always_comb begin
    for (int n = 0; n < 128; n++) begin
      payload[n] = scrambled[58 + n] ^ scrambled[19 + n] ^ scrambled[n];
    end
  end

  assign control      = header == SH_CONTROL;
  assign header_error = (header != SH_CONTROL) && (header != SH_DATA);

  always_ff @(posedge lane_clk) begin
    if (block_cut) begin
      wr_payload                <= payload;
      wr_seq                    <= payload[11:8];
      wr_flags[FLAG_CONTROL]    <= control;
      wr_flags[FLAG_TRAINING]   <= control && (payload[7:0] == TYPE_TRAINING);
      wr_flags[FLAG_MARKER]     <= control && (payload[7:0] == TYPE_MARKER);
      wr_flags[FLAG_HDR_ERR]    <= header_error;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_rst || lane_flush) begin
      wr_valid   <= 1'b0;
      ev_hdr_err <= 1'b0;
    end else begin
      wr_valid   <= block_cut;
      ev_hdr_err <= block_cut && header_error;
    end
  end

  // ==========================================================================
  // Lock state
  // ==========================================================================

  logic [1:0] error_run;

  assign lock_lost = block_cut && header_error && (error_run == 2'd3);

  always_ff @(posedge lane_clk) begin
    if (lane_rst || lane_flush) begin
      error_run <= 2'd0;
    end else if (block_cut) begin
      error_run <= header_error ? error_run + 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_rst || lane_flush) begin
      locked <= 1'b0;
    end else if (lock_now) begin
      locked <= 1'b1;
    end else if (lock_lost) begin
      locked <= 1'b0;
    end
  end

  // Passes of the block that locks are not counted
  always_ff @(posedge lane_clk) begin
    if (lane_rst || lane_flush) begin
      ev_trk_busy <= 1'b0;
    end else begin
      ev_trk_busy <= pass_dropped && !lock_found;
    end
  end

endmodule
