// ============================================================================
// rx_deskew.sv  Lane alignment and lane-order read scheduler
// ============================================================================

module rx_deskew
  import rx_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              link_awake,

  // Lane FIFOs
  output logic              flush_req,
  input  logic [3:0]        flush_ack,
  output logic              rd_clear,
  output logic              rd_load,
  output logic [3:0][6:0]   rd_load_addr,
  output logic [3:0]        rd_en,
  input  logic [3:0][6:0]   rd_level,
  input  logic [3:0][127:0] rd_payload,
  input  logic [3:0][3:0]   rd_flags,
  input  logic [3:0]        mk_valid,
  input  logic [3:0][6:0]   mk_ptr,
  input  logic [3:0][3:0]   mk_seq,
  input  logic [3:0]        locked_core,
  input  logic [3:0]        lane_rst_core,
  input  logic [3:0]        ev_overflow_core,

  // Credit returns
  input  logic              credit_parser,
  input  logic              credit_output,

  // Block stream
  output logic              blk_valid,
  output logic [127:0]      blk_payload,
  output logic [3:0]        blk_flags,
  output logic              stream_restart,

  // Status and events
  output logic [1:0]        link_state,
  output logic              link_up,
  output logic [3:0]        lanes_locked,
  output logic              ev_link_up,
  output logic              ev_link_down,
  output logic              ev_marker_err
);

  localparam logic [1:0] PHASE_REQUEST = 2'd0;
  localparam logic [1:0] PHASE_CLEAR   = 2'd1;
  localparam logic [1:0] PHASE_RELEASE = 2'd2;
  localparam logic [1:0] PHASE_LOCK    = 2'd3;

  localparam logic [2:0] CREDITS_FULL = 3'(OUTPUT_CREDITS);

  logic [1:0]   flush_phase;
  logic         searching;
  logic         aligning;
  logic         aligned;
  logic         settled;
  logic         trim_enable;
  logic         levels_settled;
  logic [3:0]   lane_out;
  logic [3:0]   locked_seen;
  logic [3:0]   ack_seen;
  logic         all_acks_high;
  logic         all_acks_low;
  logic         request_wanted;
  logic         lock_lost;
  logic         link_fault;
  logic         realign_pending;
  logic         spread_fault;
  logic         spread_wide;
  logic         spread_wide_next;
  logic         align_entry;
  logic         leave_aligned;
  logic         leave_pending;

  logic [3:0]   lane_available;
  logic [3:0]   lane_over_half;
  logic [3:0]   read_lane;
  logic         read_issue;
  logic         read_valid;
  logic [3:0]   read_lane_taken;
  logic [1:0]   read_lane_index;
  logic [1:0]   blk_lane;

  logic [2:0]   credit_count;
  logic [2:0]   credit_next;
  logic         credit_ok;

  logic [3:0][3:0] seq_offset;
  logic [3:0]      seq_highest;
  logic [3:0]      common_seq_next;
  logic [3:0]      common_seq;
  logic [3:0][3:0] seq_snapshot;
  logic [3:0][6:0] ptr_snapshot;
  logic            snapshot_valid;

  logic [127:0] read_payload;
  logic [3:0]   read_flags;
  logic         marker_expected;
  logic [3:0]   marker_seq;
  logic         marker_fail;

  // --- State decode ---------------------------------------------------------

  assign searching = (link_state == LINK_SEARCH);
  assign aligning  = (link_state == LINK_ALIGN);
  assign aligned   = (link_state == LINK_ALIGNED);

  assign settled     = (searching & (flush_phase == PHASE_LOCK)) | aligning | aligned;

  // Trimming runs whenever the request is low outside ALIGNED, in SLEEP and
  // SEARCH too, so that a lane whose clock stops before it lowers its
  // acknowledgment cannot let the others overflow while the link waits for
  // it. It skips the cycle after a read side clear or a pointer load, whose
  // registered levels still follow the old read addresses and would move a
  // read address past its write pointer.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      levels_settled <= 1'b0;
    end
    else begin
      levels_settled <= ~rd_clear & ~rd_load;
    end
  end

  assign trim_enable = ~flush_req & ~aligned & levels_settled;

  // The core takes nothing from a lane that it holds in reset: its lock,
  // acknowledgment and level read as low. A lane whose clock has not yet
  // run holds its power-up values there, and lane_rst_core already holds it.
  assign lane_out    = ~lane_rst_core;
  assign locked_seen = locked_core & lane_out;
  assign ack_seen    = flush_ack & lane_out;

  assign all_acks_high = &ack_seen;
  assign all_acks_low  = ~|ack_seen;

  // Realign causes
  assign lock_lost  = |(lanes_locked & ~locked_seen);
  assign spread_fault = aligning & snapshot_valid & spread_wide;
  assign link_fault   = lock_lost | (|lane_rst_core) | (|ev_overflow_core) | (aligned & ev_marker_err)
                      | spread_fault;

  // A cause seen while the read side is released is held until the release
  // ends. A lane that locked, lost its lock and locked again in the release
  // would otherwise align on a marker record from before its gap.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      realign_pending <= 1'b0;
    end
    else if (!link_awake || settled) begin
      realign_pending <= 1'b0;
    end
    else if (searching && (flush_phase == PHASE_RELEASE) && link_fault) begin
      realign_pending <= 1'b1;
    end
  end

  assign align_entry   = aligning & snapshot_valid & link_awake & ~link_fault;
  assign leave_aligned = aligned & (~link_awake | link_fault);

  // --- Link state -----------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      link_state  <= LINK_SLEEP;
      flush_phase <= PHASE_REQUEST;
    end
    else if (link_state != LINK_SLEEP && !link_awake) begin
      link_state  <= LINK_SLEEP;
      flush_phase <= PHASE_REQUEST;
    end
    else if (settled && (link_fault || realign_pending)) begin
      link_state  <= LINK_SEARCH;
      flush_phase <= PHASE_REQUEST;
    end
    else begin
      case (link_state)
        LINK_SLEEP: begin
          if (link_awake) begin
            link_state <= LINK_SEARCH;
          end
        end
        LINK_SEARCH: begin
          case (flush_phase)
            PHASE_REQUEST: begin
              if (flush_req && all_acks_high) begin
                flush_phase <= PHASE_CLEAR;
              end
            end
            PHASE_CLEAR: begin
              flush_phase <= PHASE_RELEASE;
            end
            PHASE_RELEASE: begin
              if (!flush_req && all_acks_low) begin
                flush_phase <= PHASE_LOCK;
              end
            end
            default: begin
              if (&locked_seen) begin
                link_state <= LINK_ALIGN;
              end
            end
          endcase
        end
        LINK_ALIGN: begin
          if (align_entry) begin
            link_state <= LINK_ALIGNED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // --- Flush handshake ------------------------------------------------------

  // The request rises only once every acknowledgment is low, so a high
  // acknowledgment always answers the current request. The read side is
  // cleared one cycle before the request falls.
  assign request_wanted = (link_state == LINK_SLEEP)
                        | (searching & (flush_phase == PHASE_REQUEST))
                        | (searching & (flush_phase == PHASE_CLEAR));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flush_req <= 1'b1;
    end
    else begin
      flush_req <= request_wanted & (flush_req | all_acks_low);
    end
  end

  assign rd_clear = searching & (flush_phase == PHASE_CLEAR);

  // --- Status and events ----------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      link_up       <= 1'b0;
      lanes_locked  <= 4'b0000;
      ev_link_up    <= 1'b0;
      ev_link_down  <= 1'b0;
      leave_pending <= 1'b0;
      stream_restart <= 1'b0;
    end
    else begin
      link_up        <= align_entry | (aligned & ~leave_aligned);
      lanes_locked   <= locked_seen;
      ev_link_up     <= align_entry;
      ev_link_down   <= aligned & link_awake & link_fault;
      leave_pending  <= leave_aligned;
      stream_restart <= leave_pending;
    end
  end

  // --- Marker alignment -----------------------------------------------------

  // Sequence numbers are read as signed offsets from lane 0's. Lanes with
  // equal offsets hold equal numbers, so ties need no priority.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      seq_offset[lane] = mk_seq[lane] - mk_seq[0];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      seq_highest[lane] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if ($signed(seq_offset[other]) > $signed(seq_offset[lane])) begin
          seq_highest[lane] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    common_seq_next = 4'h0;
    for (int lane = 0; lane < 4; lane++) begin
      common_seq_next = common_seq_next | (mk_seq[lane] & {4{seq_highest[lane]}});
    end
  end

  // No skew within the limit puts two lanes' latest markers more than three
  // numbers apart, so a wider spread means a stale record (a lane clock that
  // stopped while awake) and the alignment is refused.
  always_comb begin
    spread_wide_next = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        if ($signed({seq_offset[other][3], seq_offset[other]}) -
            $signed({seq_offset[lane][3], seq_offset[lane]}) > 5'sd3) begin
          spread_wide_next = 1'b1;
        end
      end
    end
  end

  // Record snapshot
  always_ff @(posedge core_clk) begin
    common_seq   <= common_seq_next;
    seq_snapshot <= mk_seq;
    ptr_snapshot <= mk_ptr;
    spread_wide  <= spread_wide_next;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      snapshot_valid <= 1'b0;
    end
    else begin
      snapshot_valid <= &mk_valid;
    end
  end

  // Start addresses
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rd_load_addr[lane] = ptr_snapshot[lane] + {1'b0, common_seq - seq_snapshot[lane], 2'b00};
    end
  end

  // A load on the way out of ALIGN is harmless, because a flush follows, so
  // the load waits for no fault or wake check.
  assign rd_load = aligning & snapshot_valid;

  // --- Lane levels ----------------------------------------------------------

  // Levels are registered to keep the memory read enable off the pointer
  // subtraction. A lane is read at most every fourth cycle, so the one-cycle
  // old level is never stale for the lane being read.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_available <= 4'b0000;
      lane_over_half <= 4'b0000;
    end
    else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_available[lane] <= lane_out[lane] & ~rd_load & (rd_level[lane] != 7'd0)
                              & (~rd_level[lane][6] | (rd_level[lane] == 7'd64));
        lane_over_half[lane] <= lane_out[lane] & (rd_level[lane] > 7'd32) & (rd_level[lane] <= 7'd64);
      end
    end
  end

  // --- Read scheduler -------------------------------------------------------

  assign read_issue = aligned & credit_ok & (|(lane_available & read_lane));

  always_comb begin
    if (aligned) begin
      rd_en = read_lane & {4{read_issue}};
    end
    else begin
      rd_en = lane_over_half & {4{trim_enable & ~rd_load}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_lane <= 4'b0001;
    end
    else if (rd_load) begin
      read_lane <= 4'b0001;
    end
    else if (read_issue) begin
      read_lane <= {read_lane[2:0], read_lane[3]};
    end
  end

  // --- Output credits -------------------------------------------------------

  assign credit_next = credit_count - {2'b00, read_issue} + {2'b00, credit_parser} + {2'b00, credit_output};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_count <= CREDITS_FULL;
      credit_ok    <= 1'b1;
    end
    else begin
      credit_count <= credit_next;
      credit_ok    <= (credit_next != 3'd0);
    end
  end

  // --- Read data capture ----------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
      blk_valid  <= 1'b0;
    end
    else begin
      read_valid <= read_issue;
      blk_valid  <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_lane_taken <= read_lane;
  end

  // Memory data arrives late in the cycle, so only the one-hot lane select
  // stands between it and the capture register.
  always_comb begin
    read_payload = '0;
    read_flags   = '0;
    for (int lane = 0; lane < 4; lane++) begin
      read_payload = read_payload | (rd_payload[lane] & {128{read_lane_taken[lane]}});
      read_flags   = read_flags | (rd_flags[lane] & {4{read_lane_taken[lane]}});
    end
  end

  always_comb begin
    read_lane_index = 2'd0;
    for (int lane = 1; lane < 4; lane++) begin
      if (read_lane_taken[lane]) begin
        read_lane_index = 2'(lane);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    blk_payload <= read_payload;
    blk_flags   <= read_flags;
    blk_lane    <= read_lane_index;
  end

  // --- Marker check ---------------------------------------------------------

  always_comb begin
    if (blk_lane == 2'd0) begin
      marker_fail = 1'b0;
    end
    else if (marker_expected) begin
      marker_fail = ~blk_flags[FLAG_MARKER] | (blk_payload[11:8] != marker_seq);
    end
    else begin
      marker_fail = blk_flags[FLAG_MARKER];
    end
  end

  always_ff @(posedge core_clk) begin
    if (blk_valid && blk_lane == 2'd0) begin
      marker_seq <= blk_payload[11:8];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      marker_expected <= 1'b0;
      ev_marker_err   <= 1'b0;
    end
    else begin
      if (rd_load) begin
        marker_expected <= 1'b0;
      end
      else if (blk_valid && blk_lane == 2'd0) begin
        marker_expected <= blk_flags[FLAG_MARKER];
      end
      ev_marker_err <= (aligned & blk_valid & marker_fail & ~ev_marker_err) | spread_fault;
    end
  end

`ifdef PASUBIO_RX_ASSERTIONS

  // --- Crossing assertions --------------------------------------------------

  // Only the bench defines the macro. Nothing is judged before the first core
  // reset, or while the core or a lane is in reset as the core sees it.
  logic core_reset_seen;
  logic judge_off;

  initial begin
    core_reset_seen = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_reset_seen <= 1'b1;
    end
  end

  assign judge_off = core_rst || (|lane_rst_core) || !core_reset_seen;

  // Phase 1, request only after the last handshake ended
  flush_request_rise: assert property (@(posedge core_clk) disable iff (judge_off)
    $rose(flush_req) |-> $past(ack_seen == 4'b0000))
    else $error("rx_deskew: flush request raised while an acknowledgment was high");

  // Phases 2 and 4, acknowledgments follow the request
  flush_ack_order: assert property (@(posedge core_clk) disable iff (judge_off)
    ((ack_seen ^ $past(ack_seen)) & (ack_seen ^ {4{flush_req}})) == 4'b0000)
    else $error("rx_deskew: acknowledgment changed against the flush request");

  // Phase 3, clear only behind every acknowledgment
  flush_clear_acked: assert property (@(posedge core_clk) disable iff (judge_off)
    rd_clear |-> (flush_req && (&ack_seen)))
    else $error("rx_deskew: read side cleared before every acknowledgment was high");

  // Phase 3, request lowered one cycle after the clear
  flush_request_fall: assert property (@(posedge core_clk) disable iff (judge_off)
    $fell(flush_req) |-> $past(rd_clear, 2))
    else $error("rx_deskew: flush request lowered without a read side clear");

`endif

endmodule
