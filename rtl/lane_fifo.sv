// ============================================================================
// lane_fifo.sv  Lane to core crossing FIFO with flush handshake
// ============================================================================

module lane_fifo
  import rx_pkg::*;
(
  input  logic         lane_clk,
  input  logic         lane_rst,
  input  logic         lane_rst_n,
  input  logic         test_enable,
  input  logic         wr_valid,
  input  logic [127:0] wr_payload,
  input  logic [3:0]   wr_flags,
  input  logic [3:0]   wr_seq,
  input  logic         lane_locked,
  input  logic         ev_hdr_err,
  input  logic         ev_trk_busy,
  output logic         lane_flush,

  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         flush_req,
  output logic         flush_ack,
  input  logic         rd_clear,
  input  logic         rd_load,
  input  logic [6:0]   rd_load_addr,
  input  logic         rd_en,
  output logic [6:0]   rd_level,
  output logic [127:0] rd_payload,
  output logic [3:0]   rd_flags,
  output logic         mk_valid,
  output logic [6:0]   mk_ptr,
  output logic [3:0]   mk_seq,
  output logic         locked_core,
  output logic         lane_rst_core,
  output logic         ev_hdr_err_core,
  output logic         ev_trk_busy_core,
  output logic         ev_overflow_core
);

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // ==========================================================================
  // Lane side: flush request and acknowledgment
  // ==========================================================================

  logic flush_ack_lane;

  sync_2ff u_sync_flush (
    .clk (lane_clk),
    .rst (lane_rst),
    .d   (flush_req),
    .q   (lane_flush)
  );

  // Raised one cycle after flush, once the write side is cleared
  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      flush_ack_lane <= 1'b0;
    end else begin
      flush_ack_lane <= lane_flush;
    end
  end

  // ==========================================================================
  // Lane side: write pointer and full check
  // ==========================================================================

  logic [6:0] read_address;
  logic [6:0] read_gray;
  logic [6:0] read_gray_lane;
  logic [6:0] read_lane;
  logic [6:0] write_binary;
  logic [6:0] write_next;
  logic [6:0] write_gray;
  logic       full;
  logic       write;
  logic       drop;

  sync_2ff #(
    .WIDTH (7)
  ) u_sync_read (
    .clk (lane_clk),
    .rst (lane_rst),
    .d   (read_gray),
    .q   (read_gray_lane)
  );

  assign read_lane  = gray_to_binary(read_gray_lane);
  assign full       = (write_binary[6] != read_lane[6]) && (write_binary[5:0] == read_lane[5:0]);
  assign write      = wr_valid && !lane_flush && !full;
  assign drop       = wr_valid && !lane_flush && full;
  assign write_next = write_binary + 7'd1;

  // Only a flush clears the write pointer. Clearing it on a lane reset would
  // send a jump of several Gray bits to a core that may still be reading the
  // lane, and the core flushes the lane before it can write again anyway.
  always_ff @(posedge lane_clk) begin
    if (lane_flush) begin
      write_binary <= 7'd0;
      write_gray   <= 7'd0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  // ==========================================================================
  // Lane side: payload and flag store
  // ==========================================================================

  logic [3:0] flag_store [64];

  always_ff @(posedge lane_clk) begin
    if (write) begin
      flag_store[write_binary[5:0]] <= wr_flags;
    end
  end

  // Memory clocks
  // Each memory port is clocked only when its enable is set or its domain
  // is in reset, so the memories' clock power follows the data rate.
  logic memory_write_clk;
  logic memory_read_clk;

  clock_gate u_write_gate (
    .clk         (lane_clk),
    .enable      (write | lane_rst),
    .test_enable (test_enable),
    .gclk        (memory_write_clk)
  );

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (rd_en | core_rst),
    .test_enable (test_enable),
    .gclk        (memory_read_clk)
  );

  mem_2clk_64x64 u_mem_lo (
    .wclk  (memory_write_clk),
    .wen   (write),
    .waddr (write_binary[5:0]),
    .wdata (wr_payload[63:0]),
    .rclk  (memory_read_clk),
    .ren   (rd_en),
    .raddr (read_address[5:0]),
    .rdata (rd_payload[63:0])
  );

  mem_2clk_64x64 u_mem_hi (
    .wclk  (memory_write_clk),
    .wen   (write),
    .waddr (write_binary[5:0]),
    .wdata (wr_payload[127:64]),
    .rclk  (memory_read_clk),
    .ren   (rd_en),
    .raddr (read_address[5:0]),
    .rdata (rd_payload[127:64])
  );

  // ==========================================================================
  // Lane side: marker record and event toggles
  // ==========================================================================

  logic       marker_valid;
  logic [6:0] marker_ptr;
  logic [3:0] marker_seq;
  logic       marker_toggle;
  logic [2:0] event_toggle;

  always_ff @(posedge lane_clk) begin
    if (lane_rst || lane_flush) begin
      marker_valid <= 1'b0;
    end else if (write && wr_flags[FLAG_MARKER]) begin
      marker_valid <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write && wr_flags[FLAG_MARKER]) begin
      marker_ptr <= write_binary;
      marker_seq <= wr_seq;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      marker_toggle <= 1'b0;
      event_toggle  <= 3'b000;
    end else begin
      marker_toggle   <= marker_toggle ^ (write && wr_flags[FLAG_MARKER]);
      event_toggle[0] <= event_toggle[0] ^ ev_hdr_err;
      event_toggle[1] <= event_toggle[1] ^ ev_trk_busy;
      event_toggle[2] <= event_toggle[2] ^ drop;
    end
  end

  // ==========================================================================
  // Core side: handshake, lock and lane reset
  // ==========================================================================

  sync_2ff u_sync_ack (
    .clk (core_clk),
    .rst (core_rst),
    .d   (flush_ack_lane),
    .q   (flush_ack)
  );

  sync_2ff u_sync_locked (
    .clk (core_clk),
    .rst (core_rst),
    .d   (lane_locked),
    .q   (locked_core)
  );

  logic lane_rst_synced;
  logic lane_port_low;
  logic lane_reset_unseen;

  // Taken as in reset until the synchronizer has refilled
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync_lane_rst (
    .clk (core_clk),
    .rst (core_rst),
    .d   (lane_rst),
    .q   (lane_rst_synced)
  );

  // Lane reset port
  sync_2ff u_sync_lane_port (
    .clk (core_clk),
    .rst (1'b0),
    .d   (~lane_rst_n),
    .q   (lane_port_low)
  );

  // A lane reset synchronizer holds its power-up value until its lane clock
  // runs, so a lane that has never been clocked can look out of reset. A
  // lane whose port is low when the core reset ends is therefore also taken
  // as in reset while the port stays low, until its own reset has ended.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_reset_unseen <= lane_port_low;
    end else if (!lane_port_low && !lane_rst_synced) begin
      lane_reset_unseen <= 1'b0;
    end
  end

  assign lane_rst_core = lane_rst_synced || (lane_reset_unseen && lane_port_low);

  // ==========================================================================
  // Core side: read address and level
  // ==========================================================================

  logic [6:0] write_gray_core;
  logic [6:0] write_core;

  sync_2ff #(
    .WIDTH (7)
  ) u_sync_write (
    .clk (core_clk),
    .rst (core_rst),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign write_core = gray_to_binary(write_gray_core);
  assign rd_level   = write_core - read_address;

  always_ff @(posedge core_clk) begin
    if (core_rst || rd_clear) begin
      read_address <= 7'd0;
    end else if (rd_load) begin
      read_address <= rd_load_addr;
    end else if (rd_en) begin
      read_address <= read_address + 7'd1;
    end
  end

  // Flags are captured with the read so that they line up with rd_payload
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rd_flags <= 4'd0;
    end else if (rd_en) begin
      rd_flags <= flag_store[read_address[5:0]];
    end
  end

  // ==========================================================================
  // Core side: crossing read pointer
  // ==========================================================================

  // Steps one Gray code a cycle, so a load never reaches the lane as a jump
  logic [6:0] read_binary;
  logic [6:0] read_step;

  assign read_step = read_binary + 7'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst || rd_clear) begin
      read_binary <= 7'd0;
      read_gray   <= 7'd0;
    end else if (read_binary != read_address) begin
      read_binary <= read_step;
      read_gray   <= read_step ^ (read_step >> 1);
    end
  end

  // ==========================================================================
  // Core side: toggle synchronizers
  // ==========================================================================

  // These have no core reset, so the toggles are valid when the settle time ends
  logic       marker_toggle_core;
  logic       marker_reference;
  logic [2:0] event_toggle_core;
  logic [2:0] event_reference;
  logic [1:0] settle_count;
  logic       suppress;
  logic       marker_arrived;
  logic [2:0] event_pulse;

  sync_2ff u_sync_marker (
    .clk (core_clk),
    .rst (1'b0),
    .d   (marker_toggle),
    .q   (marker_toggle_core)
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_sync_events (
    .clk (core_clk),
    .rst (1'b0),
    .d   (event_toggle),
    .q   (event_toggle_core)
  );

  // ==========================================================================
  // Core side: reset suppression
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_rst || lane_rst_core) begin
      settle_count <= 2'd2;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign suppress = core_rst || lane_rst_core || (settle_count != 2'd0);

  always_ff @(posedge core_clk) begin
    marker_reference <= marker_toggle_core;
    event_reference  <= event_toggle_core;
  end

  assign marker_arrived = !suppress && (marker_toggle_core != marker_reference);
  assign event_pulse    = suppress ? 3'b000 : (event_toggle_core ^ event_reference);

  assign ev_hdr_err_core  = event_pulse[0];
  assign ev_trk_busy_core = event_pulse[1];
  assign ev_overflow_core = event_pulse[2];

  // ==========================================================================
  // Core side: marker copy
  // ==========================================================================

  // A read that passes the copy's entry discards the marker's block, so the
  // copy is dropped. It already reads as invalid in the cycle of that read,
  // because the deskew controller snapshots the copies in that cycle.
  logic copy_valid;
  logic copy_passed;

  assign copy_passed = rd_en && (read_address == mk_ptr);

  always_ff @(posedge core_clk) begin
    if (core_rst || rd_clear || lane_rst_core) begin
      copy_valid <= 1'b0;
      mk_ptr     <= 7'd0;
      mk_seq     <= 4'd0;
    end else if (marker_arrived) begin
      copy_valid <= marker_valid;
      mk_ptr     <= marker_ptr;
      mk_seq     <= marker_seq;
    end else if (copy_passed) begin
      copy_valid <= 1'b0;
    end
  end

  assign mk_valid = copy_valid && !copy_passed;

`ifdef PASUBIO_RX_ASSERTIONS

  // ==========================================================================
  // Crossing assertions
  // ==========================================================================

  // Only the bench defines the macro, so no synthesis or RTL reading of the
  // design sees this section. Nothing is judged before both domains have
  // been reset, because a random start state has no defined pointers.
  logic        core_reset_seen;
  logic        lane_reset_seen;
  logic        lane_rst_last;
  logic        write_defined;
  logic        judge_off;
  int unsigned core_edges;

  initial begin
    core_reset_seen = 1'b0;
    lane_reset_seen = 1'b0;
    lane_rst_last   = 1'b0;
    write_defined   = 1'b0;
    core_edges      = 0;
  end

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (core_rst) begin
      core_reset_seen <= 1'b1;
    end
  end

  // A lane reset counts as seen once it has held for two lane edges in a
  // row, so that every sampled value the checks compare comes after it. A
  // reset synchronizer that powers up asserted resets the lane for the first
  // edge of its clock only. The write pointer has no reset, so it holds a
  // defined value only from the first flush on.
  always @(posedge lane_clk) begin
    if (lane_rst && lane_rst_last) begin
      lane_reset_seen <= 1'b1;
    end
    lane_rst_last <= lane_rst;
    if (lane_flush) begin
      write_defined <= 1'b1;
    end
  end

  assign judge_off = lane_rst || core_rst || !lane_reset_seen || !core_reset_seen;

  // Gray codes passed, counted forward
  function automatic logic [31:0] gray_steps(input logic [6:0] earlier, input logic [6:0] later);
    logic [6:0] steps;
    steps = gray_to_binary(later) - gray_to_binary(earlier);
    return {25'd0, steps};
  endfunction

  // Write pointer, lane side
  // A flush clears the pointer while the core ignores it.
  write_gray_step: assert property (@(posedge lane_clk) disable iff (judge_off)
    !write_defined || $past(lane_flush) || (gray_steps($past(write_gray), write_gray) <= 1))
    else $error("lane_fifo: write pointer moved more than one Gray code in a lane cycle");

  // Write pointer, core side
  // The flush clear arrives while the request is high.
  write_core_step: assert property (@(posedge core_clk) disable iff (judge_off)
    $past(flush_req) || (gray_steps($past(write_gray_core), write_gray_core) <= 1))
    else $error("lane_fifo: synchronized write pointer moved more than one Gray code");

  // Read pointer, core side
  read_gray_step: assert property (@(posedge core_clk) disable iff (judge_off)
    $past(rd_clear) || (gray_steps($past(read_gray), read_gray) <= 1))
    else $error("lane_fifo: read pointer moved more than one Gray code in a core cycle");

  // Read pointer, lane side
  // The core may step the pointer in every core cycle, which is up to four
  // times a lane cycle. Each lane sample is therefore held to the core edges
  // in the window that its two stages sampled, two and three lane cycles back.
  // The synchronizer refills for three cycles after a lane reset.
  read_lane_step: assert property (@(posedge lane_clk) disable iff (judge_off)
    $past(lane_flush) || $past(lane_rst, 2) || $past(lane_rst, 3)
    || (gray_steps($past(read_gray_lane), read_gray_lane) <= $past(core_edges, 2) - $past(core_edges, 3)))
    else $error("lane_fifo: synchronized read pointer moved more than one Gray code a core cycle");

  // Marker record during its handover
  // The toggle is in flight from its change until the core's reference
  // takes it, and the copy is made in that cycle.
  marker_held: assert property (@(posedge core_clk) disable iff (judge_off || suppress)
    $past((marker_toggle != marker_reference) && !marker_arrived) |-> ($stable(marker_ptr) && $stable(marker_seq)))
    else $error("lane_fifo: marker record changed while its toggle was in flight");

  // Flush handshake, lane side
  flush_ack_rise: assert property (@(posedge lane_clk) disable iff (judge_off)
    $rose(flush_ack_lane) |-> ($past(lane_flush) && (write_binary == 7'd0) && (write_gray == 7'd0)))
    else $error("lane_fifo: acknowledgment raised before flush cleared the write side");

  flush_ack_fall: assert property (@(posedge lane_clk) disable iff (judge_off)
    $fell(flush_ack_lane) |-> !$past(lane_flush))
    else $error("lane_fifo: acknowledgment lowered before the lane left flush");

`endif

endmodule
