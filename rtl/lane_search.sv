// ============================================================================
// lane_search.sv  Block lock search slots and confirm trackers
// ============================================================================

module lane_search
  import rx_pkg::*;
#(
  parameter int SEARCH_OFFSETS = 33
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic [3:0]   lock_count,
  input  logic         evaluate,
  input  logic [134:0] search_bits,
  output logic         lock_found,
  output logic [7:0]   lock_offset,
  output logic         pass_dropped
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int OFFSETS       = 132;
  localparam int BLOCKS        = (OFFSETS + SEARCH_OFFSETS - 1) / SEARCH_OFFSETS;
  localparam int TRACKERS      = SEARCH_OFFSETS / 2 + 2;
  localparam int SPAN          = BLOCKS * SEARCH_OFFSETS;
  localparam int SCHEDULE_BITS = (BLOCKS > 2) ? $clog2(BLOCKS) : 1;
  localparam int SLOT_BITS     = $clog2(SEARCH_OFFSETS);

  // ==========================================================================
  // State
  // ==========================================================================

  logic [SCHEDULE_BITS-1:0] schedule;
  logic [7:0]               schedule_base;
  logic [3:0]               lock_threshold;

  logic [TRACKERS-1:0]      tracker_busy;
  logic [7:0]               tracker_offset [TRACKERS];
  logic [3:0]               tracker_count  [TRACKERS];

  // ==========================================================================
  // Header test at every offset
  // ==========================================================================

  logic [OFFSETS-1:0] header_ok;
  logic [SPAN-1:0]    offset_ok;
  logic [255:0]       tracked_ok;

  always_comb begin
    for (int q = 0; q < OFFSETS; q++) begin
      header_ok[q] = (search_bits[q +: 4] == SH_DATA) || (search_bits[q +: 4] == SH_CONTROL);
    end
  end

  // Offsets of 132 and above are never tested
  assign offset_ok  = SPAN'(header_ok);
  assign tracked_ok = 256'(header_ok);

  // ==========================================================================
  // Search slots
  // ==========================================================================

  logic [SEARCH_OFFSETS-1:0] slot_pass;

  always_comb begin
    for (int i = 0; i < SEARCH_OFFSETS; i++) begin
      slot_pass[i] = 1'b0;
      for (int c = 0; c < BLOCKS; c++) begin
        if (schedule == SCHEDULE_BITS'(c)) begin
          slot_pass[i] = offset_ok[c * SEARCH_OFFSETS + i];
        end
      end
    end
  end

  // ==========================================================================
  // Tracker check
  // ==========================================================================

  logic [TRACKERS-1:0] tracker_hit;
  logic [TRACKERS-1:0] tracker_lock;

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      tracker_hit[t]  = tracker_busy[t] && tracked_ok[tracker_offset[t]];
      tracker_lock[t] = tracker_hit[t] && (tracker_count[t] >= lock_threshold);
    end
  end

  assign lock_found = evaluate && (|tracker_lock);

  // Lowest locking tracker wins
  always_comb begin
    lock_offset = 8'd0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (tracker_lock[t]) begin
        lock_offset = tracker_offset[t];
      end
    end
  end

  // ==========================================================================
  // Pass ranks
  // ==========================================================================

  // Ranks are one-hot, and a pass ranked beyond the last tracker gets none
  logic [TRACKERS-1:0] pass_rank [SEARCH_OFFSETS];
  logic [TRACKERS-1:0] pass_cursor;
  logic                pass_overflow;

  always_comb begin
    pass_cursor   = TRACKERS'(1);
    pass_overflow = 1'b0;
    for (int i = 0; i < SEARCH_OFFSETS; i++) begin
      pass_rank[i] = slot_pass[i] ? pass_cursor : '0;
      if (slot_pass[i] && (pass_cursor == '0)) begin
        pass_overflow = 1'b1;
      end
      if (slot_pass[i]) begin
        pass_cursor = pass_cursor << 1;
      end
    end
  end

  // ==========================================================================
  // Free tracker ranks
  // ==========================================================================

  // A tracker that failed its check in this block is free for its passes
  logic [TRACKERS-1:0] free_rank [TRACKERS];
  logic [TRACKERS-1:0] free_cursor;

  always_comb begin
    free_cursor = TRACKERS'(1);
    for (int t = 0; t < TRACKERS; t++) begin
      free_rank[t] = tracker_hit[t] ? '0 : free_cursor;
      if (!tracker_hit[t]) begin
        free_cursor = free_cursor << 1;
      end
    end
  end

  // ==========================================================================
  // Slot of each rank
  // ==========================================================================

  logic [TRACKERS-1:0]  rank_taken;
  logic [TRACKERS-1:0]  rank_served;
  logic [SLOT_BITS-1:0] rank_slot [TRACKERS];

  always_comb begin
    for (int r = 0; r < TRACKERS; r++) begin
      rank_taken[r]  = 1'b0;
      rank_served[r] = 1'b0;
      rank_slot[r]   = '0;
      for (int i = 0; i < SEARCH_OFFSETS; i++) begin
        rank_taken[r] = rank_taken[r] | pass_rank[i][r];
        rank_slot[r]  = rank_slot[r] | (pass_rank[i][r] ? SLOT_BITS'(i) : '0);
      end
      for (int t = 0; t < TRACKERS; t++) begin
        rank_served[r] = rank_served[r] | free_rank[t][r];
      end
    end
  end

  assign pass_dropped = evaluate && (pass_overflow || (|(rank_taken & ~rank_served)));

  // ==========================================================================
  // Grants
  // ==========================================================================

  logic [TRACKERS-1:0]  grant;
  logic [SLOT_BITS-1:0] grant_slot [TRACKERS];

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      grant[t]      = |(free_rank[t] & rank_taken);
      grant_slot[t] = '0;
      for (int r = 0; r < TRACKERS; r++) begin
        grant_slot[t] = grant_slot[t] | (free_rank[t][r] ? rank_slot[r] : '0);
      end
    end
  end

  // ==========================================================================
  // Schedule and threshold
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      schedule      <= '0;
      schedule_base <= 8'd0;
    end else if (evaluate) begin
      if (lock_found || (schedule == SCHEDULE_BITS'(BLOCKS - 1))) begin
        schedule      <= '0;
        schedule_base <= 8'd0;
      end else begin
        schedule      <= schedule + 1'b1;
        schedule_base <= schedule_base + 8'(SEARCH_OFFSETS);
      end
    end
  end

  // LOCK_COUNT below 2 counts as 2, and is held one short of the lock
  always_ff @(posedge clk) begin
    if (rst) begin
      lock_threshold <= 4'd5;
    end else if (flush) begin
      lock_threshold <= (lock_count < 4'd2) ? 4'd1 : lock_count - 4'd1;
    end
  end

  // ==========================================================================
  // Trackers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      tracker_busy <= '0;
    end else if (evaluate) begin
      if (lock_found) begin
        tracker_busy <= '0;
      end else begin
        tracker_busy <= grant | tracker_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate) begin
      for (int t = 0; t < TRACKERS; t++) begin
        if (grant[t]) begin
          tracker_offset[t] <= schedule_base + 8'(grant_slot[t]);
          tracker_count[t]  <= 4'd1;
        end else if (tracker_hit[t]) begin
          tracker_count[t]  <= tracker_count[t] + 4'd1;
        end
      end
    end
  end

endmodule
