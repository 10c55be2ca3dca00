// ============================================================================
// tb_pasubio_rx.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module tb_pasubio_rx;

  import rx_model_pkg::*;
  import tb_link_pkg::*;
  import tb_scoreboard_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SEARCH_OFFSETS = rx_pkg::SEARCH_OFFSETS_DEFAULT;
  localparam int SEARCH_BLOCKS  = (132 + SEARCH_OFFSETS - 1) / SEARCH_OFFSETS;
  localparam int TRACKERS       = SEARCH_OFFSETS / 2 + 2;

  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_CTRL        = 12'h004;
  localparam bit [11:0] ADDR_PANEL       = 12'h008;
  localparam bit [11:0] ADDR_LOCK        = 12'h00C;
  localparam bit [11:0] ADDR_STATUS      = 12'h010;
  localparam bit [11:0] ADDR_INT_STATUS  = 12'h014;
  localparam bit [11:0] ADDR_INT_ENABLE  = 12'h018;
  localparam bit [11:0] ADDR_QUEUE_LEVEL = 12'h01C;
  localparam bit [11:0] ADDR_CNT_CLEAR   = 12'h020;
  localparam bit [11:0] ADDR_COUNTERS    = 12'h040;

  localparam bit [31:0] ID_VALUE = 32'h5052_5831;
  localparam bit [1:0]  OKAY     = 2'd0;
  localparam bit [1:0]  SLVERR   = 2'd2;

  localparam bit [1:0]  STATE_SLEEP   = 2'd0;
  localparam bit [1:0]  STATE_SEARCH  = 2'd1;
  localparam bit [1:0]  STATE_ALIGN   = 2'd2;
  localparam bit [1:0]  STATE_ALIGNED = 2'd3;

  localparam real LANE_TO_CORE = 2.963 / 0.889;

  // Clocks at which the workload's throughput bound is 0.36 lane blocks a
  // core cycle (the plan, section 17.6)
  localparam real BOUND_CORE_NS = 0.889;
  localparam real BOUND_LANE_NS = 2.963;
  localparam real BOUND_RATE    = 0.36;
  localparam real SPREAD       = 0.003;
  localparam real SPREAD_CYCLE = 8000.0;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         core_clk = 0;
  logic         ctl_clk  = 0;
  logic [3:0]   lane_clk = 0;
  logic         core_rst_n;
  logic         ctl_rst_n;
  logic [3:0]   lane_rst_n;
  logic [39:0]  phy_data [4];

  logic         pix_valid;
  logic         pix_ready;
  logic         pix_sof;
  logic         pix_eol;
  logic [127:0] pix_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;

  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;

  logic         sb_wake;
  logic         sb_irq;
  logic         sb_link_up;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Outputs as they stood just before the last rising edge of their clock
  logic         seen_pix_valid;
  logic         seen_pix_sof;
  logic         seen_pix_eol;
  logic [127:0] seen_pix_data;
  logic         seen_desc_valid;
  logic [63:0]  seen_desc_data;
  logic         seen_awready;
  logic         seen_wready;
  logic [1:0]   seen_bresp;
  logic         seen_bvalid;
  logic         seen_arready;
  logic [31:0]  seen_rdata;
  logic [1:0]   seen_rresp;
  logic         seen_rvalid;
  logic         seen_sb_irq;
  logic         seen_sb_link_up;

  pasubio_rx dut (
    .lane_clk0      (lane_clk[0]),
    .lane_clk1      (lane_clk[1]),
    .lane_clk2      (lane_clk[2]),
    .lane_clk3      (lane_clk[3]),
    .lane_rst_n0    (lane_rst_n[0]),
    .lane_rst_n1    (lane_rst_n[1]),
    .lane_rst_n2    (lane_rst_n[2]),
    .lane_rst_n3    (lane_rst_n[3]),
    .phy_lane0_data (phy_data[0]),
    .phy_lane1_data (phy_data[1]),
    .phy_lane2_data (phy_data[2]),
    .phy_lane3_data (phy_data[3]),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .pix_data       (pix_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .core_clk       (core_clk),
    .ctl_clk        (ctl_clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .axi_awaddr     (axi_awaddr),
    .axi_awprot     (axi_awprot),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arprot     (axi_arprot),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .sb_wake        (sb_wake),
    .sb_irq         (sb_irq),
    .sb_link_up     (sb_link_up),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tb_axi_master axi (
    .clk     (ctl_clk),
    .awaddr  (axi_awaddr),
    .awprot  (axi_awprot),
    .awvalid (axi_awvalid),
    .awready (seen_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wvalid  (axi_wvalid),
    .wready  (seen_wready),
    .bresp   (seen_bresp),
    .bvalid  (seen_bvalid),
    .bready  (axi_bready),
    .araddr  (axi_araddr),
    .arprot  (axi_arprot),
    .arvalid (axi_arvalid),
    .arready (seen_arready),
    .rdata   (seen_rdata),
    .rresp   (seen_rresp),
    .rvalid  (seen_rvalid),
    .rready  (axi_rready)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string          test_name;
  bit             verbose;
  real            core_period;
  real            ctl_period;
  real            lane_period;
  realtime        drive_delay;
  realtime        watchdog_ns;
  realtime        watchdog_end;
  int             errors;

  link_stream     stream;
  stream_source   source;
  lane_serializer serializer [4];
  scoreboard      board;

  bit             bench_ready;
  bit   [3:0]     lane_running;
  bit   [3:0]     first_word_pending;
  bit   [3:0]     lock_word_pending;
  bit             monitors_on;
  bit             core_in_reset;
  bit             ctl_in_reset;
  realtime        core_reset_edge;
  realtime        ctl_reset_edge;
  int             ctl_reset_number;
  int             lane_delay_bits [4];
  int             lock_setting;

  // Expected values kept by the bench, apart from the parser's
  int unsigned    expect_low  [COUNTERS];
  int unsigned    expect_high [COUNTERS];
  bit   [7:0]     interrupt_must;
  bit   [7:0]     interrupt_may;
  bit             stop_requested;

  // Link timing
  realtime        wake_time;
  realtime        link_up_time;
  realtime        link_down_time;
  int             link_ups;
  int             link_downs;

  // Output tracking
  bit             latency_check;
  bit             caught_up;
  int             current_start;
  realtime        worst_latency;
  realtime        latency_bound;
  realtime        need_time;
  int             need_start;
  int             need_upto;
  realtime        first_beat_time;
  int             first_beat_index;
  realtime        last_beat_time;
  int             last_beat_index;
  int             beats_seen;
  int             descriptors_seen;
  realtime        beat_launch_time;
  bit             pix_was_valid;
  bit             pix_was_stalled;
  logic [130:0]   pix_held;
  bit             desc_was_stalled;
  logic [63:0]    desc_held;
  realtime        last_core_edge;
  realtime        pix_stall_time;
  bit             track_drain;
  realtime        drain_release;
  realtime        drain_first_time;
  int             drain_first_index;
  realtime        drain_last_time;
  int             drain_last_index;
  bit             drain_done;
  int             beat_lane_last;
  int             watched_beat;
  int             watched_index;
  realtime        stopped_at [4];
  event           beat_done;

  // Lock probes
  bit   [3:0]     probing;
  realtime        probe_edges [4][$];

  // Clock edges for the reset sweep, which places resets from them
  realtime        core_first_edge;
  int             lane_edges [4];
  realtime        lane_edge_times [4][1024];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // ctl_clk toggles on every core_clk rising edge, so it rises with every
  // second one in the same time step. The outputs are sampled here, ahead of
  // the edge, because the simulator may show the bench either side of the
  // design's registers at the edge. The bench drives every input a quarter
  // period after the edge for the same reason.
  initial begin
    realtime high;
    realtime low;
    wait (bench_ready);
    high = real'(int'(core_period * 500.0)) / 1000.0;
    low  = core_period - high;
    #(1.0);
    core_first_edge = $realtime;
    forever begin
      sample_core_outputs();
      if (!ctl_clk)
        sample_ctl_outputs();
      core_clk = 1;
      ctl_clk  = ~ctl_clk;
      #(high);
      core_clk = 0;
      #(low);
    end
  end

  function automatic void sample_core_outputs();
    seen_pix_valid  = pix_valid;
    seen_pix_sof    = pix_sof;
    seen_pix_eol    = pix_eol;
    seen_pix_data   = pix_data;
    seen_desc_valid = desc_valid;
    seen_desc_data  = desc_data;
  endfunction

  function automatic void sample_ctl_outputs();
    seen_awready    = axi_awready;
    seen_wready     = axi_wready;
    seen_bresp      = axi_bresp;
    seen_bvalid     = axi_bvalid;
    seen_arready    = axi_arready;
    seen_rdata      = axi_rdata;
    seen_rresp      = axi_rresp;
    seen_rvalid     = axi_rvalid;
    seen_sb_irq     = sb_irq;
    seen_sb_link_up = sb_link_up;
  endfunction

  // Lane clocks share one down-spread profile and have their own phases.
  function automatic real lane_period_at(realtime now);
    real position = now / SPREAD_CYCLE;
    real fraction = position - $floor(position);
    real triangle = fraction < 0.5 ? 2.0 * fraction : 2.0 - 2.0 * fraction;
    return lane_period * (1.0 + SPREAD * triangle);
  endfunction

  for (genvar n = 0; n < 4; n++) begin : lane_clocks
    initial begin
      real period;
      wait (bench_ready);
      #(1.0 + lane_period * ($urandom_range(0, 999) / 1000.0));
      forever begin
        // Looked at again after each wait, so that a test that stops the
        // clock in the time step in which the bench was built starts it
        // with no edge
        while (!lane_running[n]) begin
          lane_clk[n] = 0;
          wait (lane_running[n]);
        end
        period = lane_period_at($realtime);
        lane_clk[n] = 1;
        #(period / 2.0);
        lane_clk[n] = 0;
        #(period - period / 2.0);
      end
    end

    // Words sampled at the rising edge
    always @(posedge lane_clk[n]) begin
      lane_edges[n]++;
      lane_edge_times[n][lane_edges[n] % 1024] = $realtime;
      if (probing[n])
        probe_edges[n].push_back($realtime);
      if (bench_ready) begin
        foreach (serializer[n].completing[i])
          stream.arrival[serializer[n].completing[i]] = $realtime;
        serializer[n].completing.delete();
        if (first_word_pending[n]) begin
          serializer[n].first_real = $realtime;
          first_word_pending[n] = 0;
        end
        if (lock_word_pending[n]) begin
          serializer[n].earliest_lock = $realtime;
          lock_word_pending[n] = 0;
        end
      end
    end

    // Word drivers, on the falling edge
    always @(negedge lane_clk[n]) begin
      bit starts;
      if (bench_ready) begin
        phy_data[n] = serializer[n].next_word(starts);
        first_word_pending[n] = starts;
        lock_word_pending[n]  = serializer[n].lock_in_word;
      end
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    errors++;
    $display("ERROR: %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    errors += axi.failures;
    if (board != null) begin
      int redraws      = 0;
      int drop_redraws = 0;
      foreach (serializer[n]) begin
        redraws      += serializer[n].redraws;
        drop_redraws += serializer[n].drop_redraws;
      end
      $display("%0d beats and %0d descriptors checked, %0d alignments, %0d losses",
               board.beats_checked, board.descriptors_checked, link_ups, link_downs);
      $display("%0d lane streams drawn again to avoid a chance lock", redraws);
      $display("%0d lane streams drawn again to avoid a tracker drop count that depends on the search start",
               drop_redraws);
      if (board.choices_cut > 0)
        $display("%0d model choices dropped over the limit of %0d", board.choices_cut,
                 board.max_candidates);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Each test's build() moves the end to its own limit.
  initial begin
    wait (bench_ready);
    while ($realtime < watchdog_end)
      #(watchdog_end - $realtime);
    fail($sformatf("watchdog: test %s still running", test_name));
    finish_run();
  end

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  function automatic realtime need_of(int start, int index);
    if (start != need_start || index < need_upto) begin
      need_start = start;
      need_upto  = start;
      need_time  = 0;
    end
    while (need_upto <= index) begin
      if (stream.arrival[need_upto] > need_time)
        need_time = stream.arrival[need_upto];
      need_upto++;
    end
    return need_time;
  endfunction

  always @(posedge core_clk) begin
    int      index;
    int      start;
    realtime latency;
    realtime need;

    if (monitors_on && !core_in_reset) begin

      // Pixel port
      if (pix_was_stalled
          && (!seen_pix_valid || {seen_pix_sof, seen_pix_eol, seen_pix_data} != pix_held))
        fail("pix_valid or pixel beat changed while pix_ready was low");
      if (seen_pix_valid && !pix_was_valid)
        beat_launch_time = last_core_edge;
      if (seen_pix_valid && pix_ready) begin
        if (!board.check_beat(seen_pix_data, seen_pix_sof, seen_pix_eol, index, start)) begin
          fail(board.message);
          if (verbose) begin
            board.describe();
            for (int b = board.stream.blocks.size() - 1; b >= 0; b--)
              if (board.stream.blocks[b].payload[31:0] == seen_pix_data[31:0]
                  && board.stream.blocks[b].header != SYNC_CONTROL)
                $display("  beat found at block %0d", b);
          end
          finish_run();
        end
        stream.offered[index] = beat_launch_time;
        if (beats_seen == watched_beat)
          watched_index = index;
        beats_seen++;
        if (verbose)
          $display("%0.3f beat block %0d lane %0d sof %0d eol %0d", $realtime, index,
                   index % 4, seen_pix_sof, seen_pix_eol);
        need    = need_of(start, index);
        latency = beat_launch_time - need;
        if (need < 0 || latency < 0)
          fail($sformatf("beat of block %0d left previous its block arrived", index));
        if (start != current_start) begin
          current_start = start;
          caught_up     = 0;
        end
        if (latency <= latency_bound)
          caught_up = 1;
        if (latency_check && caught_up) begin
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency > latency_bound)
            fail($sformatf("block %0d (lane %0d) latency %0.3f ns over %0.3f ns",
                           index, index % 4, latency, latency_bound));
          if (first_beat_index < 0) begin
            first_beat_index = index;
            first_beat_time  = $realtime;
          end
          last_beat_index = index;
          last_beat_time  = $realtime;
        end
        if (track_drain && !drain_done && $realtime > drain_release) begin
          if (drain_first_index < 0) begin
            drain_first_index = index;
            drain_first_time  = $realtime;
          end else if (latency <= latency_bound + 4 * core_period) begin
            drain_done = 1;
          end
          drain_last_index = index;
          drain_last_time  = $realtime;
        end
        beat_launch_time = $realtime;
        beat_lane_last   = index % 4;
        -> beat_done;
      end
      pix_was_stalled = seen_pix_valid && !pix_ready;
      pix_held        = {seen_pix_sof, seen_pix_eol, seen_pix_data};
      pix_was_valid   = seen_pix_valid && !pix_ready;

      // Descriptor port
      if (desc_was_stalled && (!seen_desc_valid || seen_desc_data != desc_held))
        fail("desc_valid or descriptor changed while desc_ready was low");
      if (seen_desc_valid && desc_ready) begin
        if (!board.check_descriptor(seen_desc_data, index)) begin
          fail(board.message);
          finish_run();
        end
        descriptors_seen++;
      end
      desc_was_stalled = seen_desc_valid && !desc_ready;
      desc_held        = seen_desc_data;
    end else begin
      pix_was_stalled  = 0;
      desc_was_stalled = 0;
      pix_was_valid    = 0;
    end

    // Outputs held low in reset
    if (monitors_on && core_in_reset && $realtime > core_reset_edge + 4.5 * core_period
        && (seen_pix_valid || seen_pix_sof || seen_pix_eol || seen_desc_valid))
      fail($sformatf("core outputs high %0.1f cycles into reset (valid %b sof %b eol %b desc %b)",
                     ($realtime - core_reset_edge) / core_period, seen_pix_valid,
                     seen_pix_sof, seen_pix_eol, seen_desc_valid));

    if (pix_ready !== 1'b1)
      pix_stall_time = $realtime;
    last_core_edge = $realtime;
  end

  // Control side in reset, and the link state seen at sb_link_up
  always @(posedge ctl_clk) begin
    if (monitors_on && ctl_in_reset && $realtime > ctl_reset_edge + 4.5 * ctl_period
        && (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid
            || seen_sb_irq || seen_sb_link_up))
      fail($sformatf("control outputs high %0.1f cycles into reset (%b %b %b %b %b %b %b)",
                     ($realtime - ctl_reset_edge) / ctl_period, seen_awready, seen_wready,
                     seen_arready, seen_bvalid, seen_rvalid, seen_sb_irq, seen_sb_link_up));
  end

  always @(posedge sb_link_up) begin
    if (monitors_on) begin
      link_up_time = $realtime;
      link_ups++;
      if (verbose)
        $display("%0.3f sb_link_up rises", $realtime);
      source.link_up = 1;
      interrupt_must[INT_LINK_UP] = 1;
    end
  end

  always @(negedge sb_link_up) begin
    if (monitors_on) begin
      link_down_time = $realtime;
      link_downs++;
      if (verbose)
        $display("%0.3f sb_link_up falls", $realtime);
      source.link_up = 0;
      source.link_lost();
      board.link_lost($realtime, 0);

      // The flush that follows a loss of lock, an overflow or a marker error
      // makes every lane search again. sb_link_up falls before any lane
      // leaves that flush, so the redraw covers every bit that it searches.
      if (!stop_requested && !ctl_in_reset && !core_in_reset)
        restart_searches("a link drop");
      if (!stop_requested && !ctl_in_reset && !core_in_reset) begin
        expect_low[CNT_REALIGN]++;
        expect_high[CNT_REALIGN]++;
        interrupt_must[INT_LINK_DOWN] = 1;
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic write_register(input bit [11:0] address, input bit [31:0] value);
    logic [1:0] response;
    axi.write(address, value, response);
    if (response != OKAY)
      fail($sformatf("write of %h to %h answered %0d", value, address, response));
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] value);
    logic [1:0]  response;
    logic [31:0] data;
    axi.read(address, data, response);
    value = data;
    if (response != OKAY)
      fail($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected,
                                 input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value,
                     expected, mask));
  endtask

  task automatic read_status(output bit [3:0] locked, output bit [1:0] state,
                             output bit link_up);
    bit [31:0] value;
    read_register(ADDR_STATUS, value);
    locked  = value[3:0];
    state   = value[5:4];
    link_up = value[6];
    if (value[31:7] != 0)
      fail($sformatf("STATUS reserved bits read %h", value));
  endtask

  // ==========================================================================
  // Set-up steps
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ctl(input int cycles);
    repeat (cycles) @(posedge ctl_clk);
  endtask

  task automatic wait_lane(input int lane, input int cycles);
    repeat (cycles) @(posedge lane_clk[lane]);
  endtask

  // Drive points, away from the edges that sample the inputs
  task automatic core_slot();
    @(posedge core_clk);
    #(drive_delay);
  endtask

  task automatic ctl_slot();
    @(posedge ctl_clk);
    #(drive_delay);
  endtask

  task automatic drive_lane_reset(input int lane, input logic value);
    if (lane_running[lane])
      @(negedge lane_clk[lane]);
    lane_rst_n[lane] = value;
    if (!value)
      restart_searches();
  endtask

  // A lane searches again in mid-stream after a reset, a flush or a stopped
  // clock, on bits that the wake's redraw never checked, so its unsent blocks
  // are redrawn first. The window covers a reset of up to eight blocks, the
  // flush handshake and the search bound.
  function automatic void restart_search(int lane, string cause);
    int drawn   = serializer[lane].restarts_redrawn;
    int dropped = serializer[lane].drop_redraws;
    check_search_cut(lane, cause);
    serializer[lane].restart(lock_setting < 2 ? 2 : lock_setting, lock_blocks(lock_setting) + 14);
    if (serializer[lane].restarts_redrawn != drawn)
      $display("%0.3f ns: lane %0d stream drawn again after %s, %0d times (offset %0d passed)",
               $realtime, lane, cause, serializer[lane].restarts_redrawn - drawn,
               serializer[lane].false_offset);
    if (serializer[lane].drop_redraws != dropped)
      $display("%0.3f ns: lane %0d stream drawn again after %s, %0d times (%s)", $realtime, lane,
               cause, serializer[lane].drop_redraws - dropped, serializer[lane].differ_cause);
    expect_search_drops(lane);
  endfunction

  // --------------------------------------------------------------------------
  // Tracker drops
  // --------------------------------------------------------------------------

  // Each search block with a dropped pass, as the model counts it for the
  // lane's bits from the search start on, is expected in CNT_TRK_BUSY.
  function automatic void expect_search_drops(int lane);
    expect_low[CNT_TRK_BUSY + lane]  += serializer[lane].predicted_drops;
    expect_high[CNT_TRK_BUSY + lane] += serializer[lane].predicted_drops;
  endfunction

  // A counter reset clears the drops of the searches begun before it. The
  // searches begun with the reset are counted after it.
  function automatic void keep_search_drops();
    for (int n = 0; n < 4; n++)
      expect_search_drops(n);
  endfunction

  // A new search or a reset that may come before a predicted drop leaves the
  // count unknown, so it fails instead of being guessed.
  function automatic void check_search_cut(int lane, string cause);
    if (serializer[lane].drops_unsettled())
      fail($sformatf("lane %0d: %s may cut the search before its predicted tracker drop", lane,
                     cause));
  endfunction

  function automatic void restart_searches(string cause = "a reset");
    for (int n = 0; n < 4; n++)
      restart_search(n, cause);
  endfunction

  task automatic drive_lane_resets(input logic value);
    fork
      drive_lane_reset(0, value);
      drive_lane_reset(1, value);
      drive_lane_reset(2, value);
      drive_lane_reset(3, value);
    join
  endtask

  function automatic void reset_expectations();
    for (int k = 0; k < COUNTERS; k++) begin
      expect_low[k]  = 0;
      expect_high[k] = 0;
    end
    interrupt_must = 0;
    interrupt_may  = 0;
  endfunction

  task automatic build(input bit random_start);
    stream = new();
    source = new(stream);
    for (int n = 0; n < 4; n++)
      serializer[n] = new(n, source, SEARCH_OFFSETS);
    board = new(stream);
    stream.set_panel(0, 0);
    reset_expectations();
    watchdog_end = $realtime + watchdog_ns;

    lane_period   = core_period * LANE_TO_CORE;
    void'($value$plusargs("lane_period_ns=%f", lane_period));
    ctl_period    = 2.0 * core_period;
    drive_delay   = core_period / 4.0;
    axi.drive_delay = drive_delay;
    latency_bound = 5.0 * lane_period * (1.0 + SPREAD) + 12.0 * core_period;

    scan_en    = 0;
    test_mode  = 0;
    scan_in    = 0;
    sb_wake    = 0;
    pix_ready  = 1;
    desc_ready = 1;
    for (int n = 0; n < 4; n++)
      phy_data[n] = 0;
    if (random_start) begin
      core_rst_n = 1;
      ctl_rst_n  = 1;
      lane_rst_n = 4'hF;
      pix_ready  = 1'($urandom);
      desc_ready = 1'($urandom);
    end else begin
      core_rst_n = 0;
      ctl_rst_n  = 0;
      lane_rst_n = 0;
    end
    core_in_reset = !random_start;
    ctl_in_reset  = !random_start;
    lock_setting  = 6;

    lane_running       = 4'hF;
    first_word_pending = 0;
    lock_word_pending  = 0;
    monitors_on        = 0;
    link_ups           = 0;
    link_downs         = 0;
    stop_requested     = 0;
    latency_check      = 0;
    caught_up          = 0;
    current_start      = -1;
    worst_latency      = 0;
    need_start         = -1;
    need_upto          = 0;
    first_beat_index   = -1;
    last_beat_index    = -1;
    beats_seen         = 0;
    descriptors_seen   = 0;
    watched_beat       = -1;
    watched_index      = -1;
    track_drain        = 0;
    drain_done         = 0;
    probing            = 0;
    drain_first_index  = -1;
    bench_ready        = 1;
  endtask

  // Every reset at its minimum length, then released together
  task automatic reset_all();
    core_slot();
    core_rst_n = 0;
    ctl_rst_n  = 0;
    drive_lane_resets(0);
    core_in_reset  = 1;
    ctl_in_reset   = 1;
    core_reset_edge = $realtime;
    ctl_reset_edge  = $realtime;
    fork
      wait_core(16);
      wait_ctl(16);
      for (int n = 0; n < 4; n++)
        if (lane_running[n])
          wait_lane(n, 16);
    join
    #(lane_period * 17);
    ctl_slot();
    core_rst_n = 1;
    ctl_rst_n  = 1;
    drive_lane_resets(1);

    // Test mode bypasses the synchronizers, so the resets end at the ports
    if (test_mode) begin
      core_in_reset = 0;
      ctl_in_reset  = 0;
    end
    wait_ctl(3);
    core_in_reset = 0;
    ctl_in_reset  = 0;
    board.link_lost($realtime, 1);
    reset_expectations();
    keep_search_drops();
  endtask

  task automatic configure(input bit [13:0] width, input bit [13:0] height);
    source.panel_width  = width;
    source.panel_height = height;
    write_register(ADDR_PANEL, {2'b0, height, 2'b0, width});
    stream.set_panel(width, height);
    write_register(ADDR_INT_ENABLE, 32'hFF);
    write_register(ADDR_CTRL, 32'h1);
  endtask

  // ==========================================================================
  // Wake, lock and alignment
  // ==========================================================================

  // Start every lane at the source's next group after its own bit delay.
  task automatic start_stream(input int delays [4], input int known_word = -1);
    int group;
    source.wake();
    group = stream.groups();

    // Blocks of the last stream that a lane never sent before the sleep
    for (int index = 0; index < 4 * group; index++)
      if (stream.arrival[index] == -1)
        stream.arrival[index] = -2;
    // The lane may leave flush up to 4 blocks after its first header.
    for (int n = 0; n < 4; n++) begin
      lane_delay_bits[n] = delays[n];
      check_search_cut(n, "a wake");
      serializer[n].start(group, delays[n], lock_setting < 2 ? 2 : lock_setting,
                          lock_blocks(lock_setting) + 4, known_word);
      expect_search_drops(n);
    end
  endtask

  task automatic wake_link(input int delays [4], input int known_word = -1);
    stop_requested = 0;
    ctl_slot();
    start_stream(delays, known_word);
    sb_wake = 1;
    @(posedge ctl_clk);
    wake_time = $realtime;
  endtask

  function automatic int lock_blocks(int lock_count);
    return SEARCH_BLOCKS + (lock_count < 2 ? 2 : lock_count) - 1;
  endfunction

  // Poll STATUS from a wake until sb_link_up and judge lock and alignment time.
  task automatic watch_wake(input int lock_count, input bit check_lock,
                            input realtime timeout, output realtime lock_time [4]);
    bit [3:0] locked;
    bit [1:0] state;
    bit       link;
    realtime  start;
    realtime  last_lock;
    realtime  bound;
    realtime  block_time = 132.0 / 40.0 * lane_period * (1.0 + SPREAD);
    int       last_lane;

    for (int n = 0; n < 4; n++)
      lock_time[n] = -1;
    start = $realtime;
    while (!sb_link_up && $realtime - start < timeout) begin
      read_status(locked, state, link);
      if (verbose)
        $display("%0.3f STATUS locked %b state %0d", axi.read_taken_time, locked, state);
      for (int n = 0; n < 4; n++)
        if (locked[n] && lock_time[n] < 0)
          lock_time[n] = axi.read_taken_time;
    end
    if (!sb_link_up) begin
      fail($sformatf("link not aligned %0.1f ns after the wake (LOCKED %b, STATE %0d)",
                     timeout, locked, state));
      return;
    end

    // Lanes that locked in the last poll
    read_status(locked, state, link);
    last_lock = 0;
    last_lane = -1;
    for (int n = 0; n < 4; n++) begin
      if (lock_time[n] < 0)
        lock_time[n] = link_up_time;
      if (lock_time[n] > last_lock) begin
        last_lock = lock_time[n];
        last_lane = n;
      end
    end

    if (verbose)
      for (int n = 0; n < 4; n++)
        $display("wake %0.3f: lane %0d first word %0.3f locked %0.3f, link up %0.3f",
                 wake_time, n, serializer[n].first_real, lock_time[n], link_up_time);

    // Lock within the search bound of each lane's first word
    if (check_lock)
      for (int n = 0; n < 4; n++) begin
        realtime first = serializer[n].first_real;
        if (first < wake_time)
          first = wake_time;
        bound = first + lock_blocks(lock_count) * block_time
                + 8 * lane_period + 8 * core_period + 6 * ctl_period;
        if (lock_time[n] > bound)
          fail($sformatf("lane %0d locked at %0.3f ns, bound %0.3f ns (first word %0.3f ns)",
                         n, lock_time[n], bound, first));

        // No lock before the word that completes the first run of LOCK_COUNT
        // valid headers sent at the stream's offset
        if (serializer[n].earliest_lock < 0 || lock_time[n] < serializer[n].earliest_lock)
          fail($sformatf({"lane %0d locked at %0.3f ns, before LOCK_COUNT %0d valid headers ",
                          "in a row were sent (%0d chance passes ahead of the stream, ",
                          "run complete at %0.3f ns)"},
                         n, lock_time[n], lock_count, serializer[n].chance_passes,
                         serializer[n].earliest_lock));
      end

    // Alignment within 12 blocks of the last lock
    bound = last_lock + 12 * block_time + 8 * core_period + 2 * ctl_period;
    if (link_up_time > bound)
      fail($sformatf("sb_link_up at %0.3f ns, %0.1f blocks after the last lock (lane %0d)",
                     link_up_time, (link_up_time - last_lock) / block_time, last_lane));
  endtask

  task automatic wait_link_up(input realtime timeout);
    realtime start = $realtime;
    while (!sb_link_up && $realtime - start < timeout)
      @(posedge ctl_clk);
    if (!sb_link_up)
      fail($sformatf("link not aligned within %0.1f ns", timeout));
  endtask

  task automatic wait_groups(input int count);
    int target = stream.groups() + count;
    while (stream.groups() < target)
      @(posedge core_clk);
  endtask

  // Let the content run out and every output leave.
  task automatic quiesce();
    int last;
    source.quiet = 1;
    while (!source.idle())
      @(posedge core_clk);

    // A reset has the lanes' streams built well ahead, so content may still
    // wait in groups that no lane has sent.
    last = stream.groups() - 1;
    while (source.awake && last >= 0 && !stream.group_complete(last))
      @(posedge core_clk);
    wait_groups(12);
    wait_core(400);
  endtask

  task automatic resume();
    source.quiet = 0;
  endtask

  // Drop sb_wake and keep the lanes fed until the link sleeps.
  task automatic sleep_link();
    bit [3:0] locked;
    bit [1:0] state;
    bit       link;
    realtime  start;
    quiesce();
    stop_requested = 1;
    ctl_slot();
    sb_wake = 0;
    start = $realtime;
    do
      read_status(locked, state, link);
    while ((state != STATE_SLEEP || locked != 0) && $realtime - start < 2000.0);
    if (state != STATE_SLEEP || locked != 0)
      fail($sformatf("link not asleep after sb_wake fell (STATE %0d, LOCKED %b)", state,
                     locked));
    if (sb_link_up)
      fail("sb_link_up still high in SLEEP");
    source.sleep();
  endtask

  // ==========================================================================
  // Counter and interrupt checks at a quiet point
  // ==========================================================================

  function automatic bit parser_counter(int number);
    return number == CNT_RECT_REJECT || number == CNT_LINE_ERR || number == CNT_SDP_OTHER;
  endfunction

  function automatic int counter_of_interrupt(int bit_number);
    case (bit_number)
      INT_RECT_REJECT: return CNT_RECT_REJECT;
      INT_LINE_ERR:    return CNT_LINE_ERR;
      default:         return -1;
    endcase
  endfunction

  // Away from a quiet point the parser may not have reached every block
  // sent, so its counters are only bounded by the model.
  task automatic check_counters(input string where, input bit quiet = 1);
    bit [31:0]   value;
    bit [31:0]   interrupts;
    bit [31:0]   enables;
    string       expected;
    int unsigned counts [COUNTERS];
    bit [31:0]   parser_mask    = 0;
    bit [31:0]   interrupt_mask = 0;
    bit [31:0]   interrupt_set  = 0;
    bit [31:0]   later;
    bit          irq;
    int          failures       = errors;
    int unsigned least;
    bit [7:0]    certain;

    // A link event that the bench learns of at the edge that accepts a read
    // was set in the core at that edge or one core cycle before, so the read
    // may miss it. Only what was known before the read is required of it.
    board.parse_all();
    for (int n = 0; n < 4; n++)
      if (serializer[n].drops_unsettled())
        fail($sformatf("%s: lane %0d counters read before its predicted tracker drop settled",
                       where, n));
    for (int k = 0; k < COUNTERS; k++) begin
      least = expect_low[k];
      read_register(ADDR_COUNTERS + 4 * k, value);
      counts[k]      = value[15:0];
      parser_mask[k] = parser_counter(k);
      if (value[31:16] != 0)
        fail($sformatf("%s: counter %0d upper bits read %h", where, k, value));
      if (parser_counter(k) && !quiet) begin
        if (value[15:0] > board.counter_most(k))
          fail($sformatf("%s: counter %0d reads %0d, more than the model's %0d", where, k,
                         value[15:0], board.counter_most(k)));
      end else if (parser_counter(k)) begin
        if (!board.counter_matches(k, value[15:0], expected))
          fail($sformatf("%s: counter %0d reads %0d, model gives%s", where, k, value[15:0],
                         expected));
      end else if (value[15:0] < least || value[15:0] > expect_high[k]) begin
        fail($sformatf("%s: counter %0d reads %0d, expected %0d to %0d", where, k,
                       value[15:0], least, expect_high[k]));
      end
    end

    // Parser counters together, which also drops the choices they rule out
    if (quiet && errors == failures && !board.counters_match(counts, parser_mask))
      fail($sformatf("%s: no one model choice gives rejects %0d, line errors %0d, other SDPs %0d",
                     where, counts[CNT_RECT_REJECT], counts[CNT_LINE_ERR],
                     counts[CNT_SDP_OTHER]));

    certain = interrupt_must;
    read_register(ADDR_INT_STATUS, interrupts);
    for (int b = 0; b < 8; b++) begin
      int  counter = counter_of_interrupt(b);
      bit  must    = certain[b];
      bit  may     = interrupt_may[b] || interrupt_must[b];
      if (counter >= 0) begin
        must = quiet && board.interrupt_certain(counter);
        may  = board.interrupt_expected(counter);
        if (quiet) begin
          interrupt_mask[counter] = 1;
          interrupt_set[counter]  = interrupts[b];
        end
      end
      if (interrupts[b] && !may)
        fail($sformatf("%s: INT_STATUS bit %0d set without its event", where, b));
      if (!interrupts[b] && must)
        fail($sformatf("%s: INT_STATUS bit %0d clear after its event", where, b));
    end
    if (interrupts[31:8] != 0)
      fail($sformatf("%s: INT_STATUS reserved bits read %h", where, interrupts));

    // Parser interrupt bits and counters together, against one model choice
    if (interrupt_mask != 0 && errors == failures
        && !board.interrupts_match(interrupt_mask, interrupt_set))
      fail($sformatf("%s: no one model choice gives INT_STATUS %h with the counters read",
                     where, interrupts));
    read_register(ADDR_INT_ENABLE, enables);
    wait_ctl(2);
    irq = seen_sb_irq;

    // Away from a quiet point an event may set a bit after the read, so
    // sb_irq may follow a second read that keeps every bit of the first.
    if (!quiet && irq != |(interrupts[7:0] & enables[7:0])) begin
      read_register(ADDR_INT_STATUS, later);
      if ((later & interrupts) == interrupts && irq == |(later[7:0] & enables[7:0]))
        interrupts = later;
    end
    if (irq != |(interrupts[7:0] & enables[7:0]))
      fail($sformatf("%s: sb_irq %0d with INT_STATUS %h and INT_ENABLE %h", where, irq,
                     interrupts, enables));
  endtask

  task automatic clear_counters(input bit [31:0] mask);
    write_register(ADDR_CNT_CLEAR, mask);
    board.counters_cleared(mask);
    for (int k = 0; k < COUNTERS; k++)
      if (mask[k]) begin
        expect_low[k]  = 0;
        expect_high[k] = 0;
      end
  endtask

  // Each clear bit clears its own counter and no other
  task automatic clear_one_by_one(input bit [31:0] mask);
    for (int k = 0; k < COUNTERS; k++) begin
      bit [31:0] counts [COUNTERS];
      if (!mask[k])
        continue;
      for (int j = 0; j < COUNTERS; j++)
        read_register(ADDR_COUNTERS + 4 * j, counts[j]);
      clear_counters(1 << k);
      for (int j = 0; j < COUNTERS; j++)
        expect_register(ADDR_COUNTERS + 4 * j, j == k ? 0 : counts[j]);
    end
  endtask

  task automatic clear_interrupts();
    write_register(ADDR_INT_STATUS, 32'hFF);
    board.interrupts_cleared();
    interrupt_must = 0;
    interrupt_may  = 0;
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  function automatic void random_delays(output int delays [4], input int skew_blocks,
                                        input int last_lane);
    int smallest = 131;
    for (int n = 0; n < 4; n++) begin
      delays[n] = $urandom_range(40, 131);
      if (n != last_lane && delays[n] < smallest)
        smallest = delays[n];
    end
    if (last_lane >= 0)
      delays[last_lane] = skew_blocks * 132 + $urandom_range(0, smallest - 40);
  endfunction

  // One lane ahead of the other three by up to skew_blocks
  function automatic void lead_delays(output int delays [4], input int skew_blocks,
                                      input int first_lane);
    int lead = $urandom_range(80, 131);
    for (int n = 0; n < 4; n++)
      delays[n] = lead + skew_blocks * 132 - $urandom_range(0, 40);
    delays[first_lane] = lead;
  endfunction

  task automatic bring_up(input int delays [4], input bit check_lock);
    realtime lock_time [4];
    wake_link(delays);
    watch_wake(6, check_lock, 4000.0, lock_time);
  endtask

  task automatic start_of_run(input bit [13:0] width = 14'd1920,
                              input bit [13:0] height = 14'd1080);
    build(0);
    reset_all();
    monitors_on = 1;
    configure(width, height);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Shared test steps
  // --------------------------------------------------------------------------

  // Header errors on one lane's next content blocks, counted as they are sent
  task automatic inject_header_errors(input int lane, input int count);
    int previous = stream.corrupted[lane];
    source.corrupt[lane] += count;
    while (stream.corrupted[lane] < previous + count)
      @(posedge core_clk);
    expect_low[CNT_HDR_ERR + lane]  += count;
    expect_high[CNT_HDR_ERR + lane] += count;
    interrupt_must[INT_HDR_ERR] = 1;
  endtask

  // Wait for the sparse marker schedule, far from the next marker group.
  task automatic wait_sparse(input int room);
    while (source.dense_left > 0 || source.groups_to_marker() < room)
      @(posedge core_clk);
  endtask

  task automatic expect_link_drop(input realtime timeout);
    realtime start = $realtime;
    while (sb_link_up && $realtime - start < timeout)
      @(posedge ctl_clk);
    if (sb_link_up)
      fail("link still aligned where a realignment was expected");
  endtask

  task automatic pulse_pix_ready(input int low_cycles);
    core_slot();
    pix_ready = 0;
    wait_core(low_cycles);
    #(drive_delay);
    pix_ready = 1;
  endtask

  function automatic real blocks_per_cycle(int first_index, realtime first_time,
                                           int last_index, realtime last_time);
    real cycles = (last_time - first_time) / core_period;
    if (cycles <= 0)
      return 0;
    return real'(last_index - first_index) / cycles;
  endfunction

  task automatic push_rectangle(input bit [13:0] x, input bit [13:0] y,
                                input bit [13:0] width, input bit [13:0] height);
    source.directed.push_back(rectangle_block(x, y, width, height, source.random_bits()));
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------

  // Throughput bound of the workload: the lanes' offered rate, scaled so that
  // it is 0.36 lane blocks a core cycle at 889 ps and lanes of 2,963 ps.
  // Rounded to 1e-9, so that the base clocks give 0.36 exactly.
  function automatic real workload_rate_bound();
    real bound = BOUND_RATE * (core_period / BOUND_CORE_NS) * (BOUND_LANE_NS / lane_period);
    return real'(longint'(bound * 1.0e9)) / 1.0e9;
  endfunction

  // Latency bound of the workload: 5 lane periods and 12 core periods.
  // Rounded to 1 fs, so that the base clocks give 25.483 ns exactly.
  function automatic real workload_latency_bound();
    real bound = 5.0 * lane_period + 12.0 * core_period;
    return real'(longint'(bound * 1.0e6)) / 1.0e6;
  endfunction

  // A bad input for the bounds' own cases (make workload-bounds-case):
  // pix_ready held low for +workload_stall_cycles core cycles once the
  // workload's window holds +workload_stall_beat beats
  initial begin : workload_stall
    int stall_beat;
    int stall_cycles;
    if ($value$plusargs("workload_stall_beat=%d", stall_beat)
        && $value$plusargs("workload_stall_cycles=%d", stall_cycles)) begin
      wait (latency_check && first_beat_index >= 0
            && last_beat_index - first_beat_index >= stall_beat);
      $display("%0.3f pix_ready held low for %0d core cycles", $realtime, stall_cycles);
      pulse_pix_ready(stall_cycles);
    end
  end

  task automatic test_workload();
    int      delays [4];
    int      window_first;
    int      window_last;
    realtime window_start;
    realtime window_end;
    real     rate;
    real     rate_bound;
    real     latency_limit;

    // The bounds follow the lane period, which build() sets
    watchdog_ns = 20000.0;
    start_of_run();
    rate_bound    = workload_rate_bound();
    latency_limit = workload_latency_bound();
    random_delays(delays, 0, -1);
    bring_up(delays, 1);
    latency_check = 1;


    while (first_beat_index < 0 || last_beat_index - first_beat_index < 2400)
      @(posedge core_clk);
    window_first = first_beat_index;
    window_last  = last_beat_index;
    window_start = first_beat_time;
    window_end   = last_beat_time;

    quiesce();
    check_counters("workload");

    rate = blocks_per_cycle(window_first, window_start, window_last, window_end);
    $display("FIGURE lane_blocks_per_cycle %0.4f", rate);
    $display("bound of lane_blocks_per_cycle: at least %0.9f (core %0.3f ns, lanes %0.3f ns)",
             rate_bound, core_period, lane_period);
    $display("FIGURE latency_ns %0.3f", worst_latency);
    $display("bound of latency_ns: at most %0.6f", latency_limit);
    if (rate < rate_bound)
      fail($sformatf("throughput %0.4f lane blocks per core cycle", rate));
    if (worst_latency > latency_limit)
      fail($sformatf("worst aligned latency %0.3f ns", worst_latency));
    if (!caught_up)
      fail("the stream never reached the aligned latency");
  endtask

  // --------------------------------------------------------------------------
  // Back-pressure and backlog drain
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    int  delays [4];
    real rate;
    bit  toggling;

    watchdog_ns = 25000.0;
    start_of_run();
    source.sdp_per_line = 2;
    random_delays(delays, 2, 1);
    bring_up(delays, 1);

    // Descriptor port stalls at random
    toggling = 1;
    fork
      begin
        while (toggling) begin
          core_slot();
          desc_ready = ($urandom_range(0, 99) < 60);
        end
        desc_ready = 1;
      end
    join_none

    // pix_ready drops after a beat of each lane, at each cycle of a group
    for (int phase = 0; phase < 11; phase++)
      for (int length = 1; length <= 13; length += 3) begin
        do
          @(beat_done);
        while (beat_lane_last != phase % 4);
        wait_core(phase);
        pulse_pix_ready(length);
      end
    toggling = 0;
    wait_core(600);

    // Backlog of about 40 blocks a lane, then drain
    core_slot();
    pix_ready = 0;
    wait_core(440);
    core_slot();
    drain_release = $realtime;
    track_drain   = 1;
    pix_ready     = 1;
    while (!drain_done && $realtime - drain_release < 3000.0)
      @(posedge core_clk);
    if (!drain_done)
      fail("the backlog did not drain");

    rate = blocks_per_cycle(drain_first_index, drain_first_time, drain_last_index,
                            drain_last_time);
    $display("FIGURE drain_blocks_per_cycle %0.4f", rate);
    if (rate < 0.98)
      fail($sformatf("drain rate %0.4f lane blocks per core cycle", rate));
    if (drain_last_index - drain_first_index < 100)
      fail($sformatf("drain window of only %0d blocks", drain_last_index - drain_first_index));

    quiesce();
    check_counters("backpressure");
  endtask

  // --------------------------------------------------------------------------
  // Wake at each skew with each lane last
  // --------------------------------------------------------------------------

  // The marker that a wake aligns on is not seen at the ports, and the packets
  // ahead of the first output decide the counts. Counters are therefore checked
  // after every wake, so that the model's choices do not multiply over wakes.
  task automatic wake_once(input int delays [4], input int groups, input string where);
    resume();
    bring_up(delays, 1);
    wait_groups(groups);
    sleep_link();
    check_counters(where);
  endtask

  task automatic test_wake_skew();
    int skews [5] = '{0, 3, 4, 7, 8};
    int delays [4];

    watchdog_ns = 120000.0;
    start_of_run();
    latency_check = 1;
    foreach (skews[s])
      for (int last = 0; last < 4; last++) begin
        random_delays(delays, skews[s], last);
        wake_once(delays, 20, $sformatf("wake_skew, skew %0d, lane %0d last", skews[s], last));
      end

    // One lane a marker or two ahead of the others at alignment
    foreach (skews[s])
      if (skews[s] >= 4)
        for (int first = 0; first < 4; first++) begin
          lead_delays(delays, skews[s], first);
          wake_once(delays, 20, $sformatf("wake_skew, skew %0d, lane %0d first", skews[s],
                                          first));
        end

    // Each lane a marker ahead from every marker number. The common number is
    // the highest, and a number ORed with its successor's is larger (7 and 8)
    // or, across the wrap, lower (15 and 0). The marker phase is held so that
    // the numbers at the load step with the first one.
    source.marker_phase = 0;
    for (int first = 0; first < 4; first++) begin
      lead_delays(delays, 5, first);
      for (int number = 0; number < 16; number++) begin
        source.marker_number = 4'(number);
        wake_once(delays, 12, $sformatf("wake_skew, lane %0d first, marker %0d", first, number));
      end
    end
    source.marker_phase = -1;
  endtask

  // --------------------------------------------------------------------------
  // Lock search
  // --------------------------------------------------------------------------

  task automatic test_lock_search();
    int      delays [4];
    realtime lock_time [4];
    bit [31:0] value;

    watchdog_ns = 60000.0;
    start_of_run();

    // Offsets in every search block class, with headers split across words
    for (int wake = 0; wake < 2 * SEARCH_BLOCKS; wake++) begin
      for (int n = 0; n < 4; n++) begin
        int group  = (wake + n) % SEARCH_BLOCKS;
        int offset = group * SEARCH_OFFSETS + $urandom_range(0, SEARCH_OFFSETS - 1);
        if (n == wake % 4)
          offset = offset - offset % 40 + 37 + (wake % 3);
        delays[n] = 40 + offset % 132;
      end
      wake_link(delays);
      watch_wake(6, 1, 4000.0, lock_time);
      wait_groups(6);
      sleep_link();
    end

    // A new LOCK_COUNT takes effect at the next wake
    write_register(ADDR_CTRL, 0);
    write_register(ADDR_LOCK, 10);
    lock_setting = 10;
    expect_register(ADDR_LOCK, 10, 32'hF);
    write_register(ADDR_CTRL, 1);
    random_delays(delays, 1, 2);
    wake_link(delays);
    watch_wake(10, 1, 4000.0, lock_time);
    wait_groups(6);
    sleep_link();
    write_register(ADDR_CTRL, 0);
    write_register(ADDR_LOCK, 6);
    lock_setting = 6;
    write_register(ADDR_CTRL, 1);

    // Junk that passes at every second offset fills every tracker. It ends
    // where the stream starts, well after the search has begun, and spans two
    // whole search blocks wherever they fall. A tracker that it fed still needs
    // three chance passes to lock falsely, which the source redraws. The lane
    // clocks stop through the wake, so that each lane leaves flush at the
    // second edge of its clock and its search starts with the first word sent.
    wait_ctl(12);
    lane_running = 0;
    #(2.0 * lane_period);
    for (int n = 0; n < 4; n++) begin
      serializer[n].pattern_bits = 3 * 132 + 4;
      delays[n] = 6 * 132 + $urandom_range(0, 131);
    end
    wake_link(delays, 0);
    for (int n = 0; n < 4; n++) begin
      $display("lane %0d: tracker fill predicts %0d search blocks with a dropped pass", n,
               serializer[n].predicted_drops);
      if (serializer[n].predicted_drops == 0)
        fail($sformatf("lane %0d: the tracker fill drops no pass", n));
    end
    wait_ctl(40);
    lane_running = 4'hF;
    watch_wake(6, 0, 4000.0, lock_time);
    wait_groups(10);

    // Single header errors and three in a row keep the lock
    source.training_percent = 0;
    wait_sparse(30);
    for (int n = 0; n < 4; n++)
      inject_header_errors(n, 1);
    inject_header_errors(2, 3);
    wait_groups(20);
    if (!sb_link_up)
      fail("three header errors in a row dropped the link");

    // Four in a row lose the lock on any lane, and the link realigns
    for (int n = 0; n < 4; n++) begin
      wait_sparse(30);
      inject_header_errors(n, 4);
      expect_link_drop(1000.0);
      wait_link_up(6000.0);
      wait_groups(30);
    end
    quiesce();
    check_counters("lock_search");
    clear_one_by_one(32'hF0F);
  endtask

  // --------------------------------------------------------------------------
  // Lock search at every offset, from known search starts
  // --------------------------------------------------------------------------

  localparam int       PROBE_BLOCKS = 48;
  localparam bit [3:0] HEADER_BAD   = 4'hE;

  // Every header stands between 1,0,1 and 1,0,1 among zeros, so no other
  // offset reads a sync-header code. A run of 1,1,0,0 ahead of each of the
  // first SEARCH_BLOCKS headers passes at every second offset from 8 to
  // 2 x chance + 6 below the true one, and a 1 two bits under the run removes
  // its lowest pass for an odd count. The chance passes hold their trackers
  // until the run ends, so the true pass takes tracker number chance whether
  // they fall in its own search block or in an earlier one.
  function automatic void probe_bits(output bit bits [$], input int delay,
                                     input bit [3:0] headers [PROBE_BLOCKS],
                                     input int chance);
    int total   = delay + 132 * PROBE_BLOCKS + 8;
    int periods = (chance + 1) / 2;
    bits.delete();
    repeat (total)
      bits.push_back(1'b0);
    for (int k = 0; k < PROBE_BLOCKS; k++) begin
      int first = delay + 132 * k;
      int run   = first - 4 - 4 * periods;
      for (int i = 0; i < 4; i++)
        bits[first + i] = headers[k][i];
      bits[first - 3] = 1;
      bits[first - 1] = 1;
      bits[first + 4] = 1;
      bits[first + 6] = 1;
      if (k < SEARCH_BLOCKS) begin
        for (int i = 0; i < 4 * periods; i++)
          bits[run + i] = (i % 4) < 2;
        if (chance % 2 == 1)
          bits[run - 2] = 1;
      end
    end
  endfunction

  function automatic void probe_headers(output bit [3:0] headers [PROBE_BLOCKS],
                                        input int error_block);
    foreach (headers[k])
      headers[k] = $urandom_range(0, 1) ? SYNC_DATA : SYNC_CONTROL;
    headers[error_block] = HEADER_BAD;
  endfunction

  // Last block of the first run of valid headers of the given length
  function automatic int run_end(bit [3:0] headers [PROBE_BLOCKS], int length);
    int run = 0;
    foreach (headers[k]) begin
      run = valid_header(headers[k]) ? run + 1 : 0;
      if (run == length)
        return k;
    end
    return PROBE_BLOCKS;
  endfunction

  // Sampling edge of the last header bit of a probe block, -1 until it comes
  function automatic realtime probe_arrival(int lane, int delay, int block);
    int word = (delay + 132 * block + 3) / 40;
    if (word >= probe_edges[lane].size())
      return -1;
    return probe_edges[lane][word];
  endfunction

  // The lane clocks stop in flush and the probes are loaded. After the wake
  // each lane leaves flush when its clock starts again, so its search blocks
  // stand at a fixed place in its probe. A lane must lock after LOCK_COUNT
  // valid headers in a row and within the search bound of the first run that
  // is long enough.
  task automatic probe_wake(input int delays [4], input int chances [4],
                            input int error_blocks [4], input int lock_count);
    bit [3:0] headers [4][PROBE_BLOCKS];
    bit       bits [$];
    bit       starts;
    bit [3:0] locked;
    bit [1:0] state;
    bit       link;
    realtime  seen [4];
    realtime  start;
    realtime  block_time = 132.0 / 40.0 * lane_period * (1.0 + SPREAD);
    int       last_error = 0;

    wait_ctl(12);
    lane_running = 0;
    #(2.0 * lane_period);
    for (int n = 0; n < 4; n++) begin
      probe_headers(headers[n], error_blocks[n]);
      probe_bits(bits, delays[n], headers[n], chances[n]);
      expect_probe_drops(n, bits, lock_count);
      serializer[n].load_probe(bits);
      phy_data[n] = serializer[n].next_word(starts);
      probe_edges[n].delete();
      seen[n] = -1;
      if (error_blocks[n] > last_error)
        last_error = error_blocks[n];
    end
    ctl_slot();
    sb_wake = 1;
    wait_ctl(40);
    probing      = 4'hF;
    lane_running = 4'hF;
    start        = $realtime;

    // Lock times
    do begin
      read_status(locked, state, link);
      for (int n = 0; n < 4; n++)
        if (locked[n] && seen[n] < 0)
          seen[n] = axi.read_taken_time;
    end while (locked != 4'hF && $realtime - start < (PROBE_BLOCKS - 8) * block_time);
    if ($realtime - start < (last_error + 3) * block_time)
      #((last_error + 3) * block_time - ($realtime - start));

    // Back to sleep
    ctl_slot();
    sb_wake = 0;
    start = $realtime;
    do
      read_status(locked, state, link);
    while ((state != STATE_SLEEP || locked != 0) && $realtime - start < 1000.0);
    if (state != STATE_SLEEP || locked != 0)
      fail($sformatf("probe link not asleep (STATE %0d, LOCKED %b)", state, locked));
    probing = 0;

    for (int n = 0; n < 4; n++) begin
      int      earliest = run_end(headers[n], lock_count < 2 ? 2 : lock_count);
      int      latest   = run_end(headers[n], lock_blocks(lock_count));
      realtime low      = probe_arrival(n, delays[n], earliest);
      realtime high     = probe_arrival(n, delays[n], latest);
      if (verbose)
        $display("probe lane %0d delay %0d chance %0d error %0d: locked %0.3f, %0.3f to %0.3f",
                 n, delays[n], chances[n], error_blocks[n], seen[n], low, high);
      if (seen[n] < 0) begin
        fail($sformatf("probe lane %0d (delay %0d) never locked", n, delays[n]));
        continue;
      end
      if (low < 0 || seen[n] < low)
        fail($sformatf("probe lane %0d (delay %0d) locked at %0.3f ns, before block %0d ended the run",
                       n, delays[n], seen[n], earliest));
      if (high >= 0 && seen[n] > high + 3.0 * block_time + 4.0 * ctl_period)
        fail($sformatf("probe lane %0d (delay %0d) locked at %0.3f ns, bound at block %0d (%0.3f ns)",
                       n, delays[n], seen[n], latest, high));
      if (error_blocks[n] > latest) begin
        expect_low[CNT_HDR_ERR + n]++;
        expect_high[CNT_HDR_ERR + n]++;
        interrupt_must[INT_HDR_ERR] = 1;
      end
    end
  endtask

  task automatic test_lock_sweep();
    int delays [4];
    int chances [4];
    int error_blocks [4];

    watchdog_ns = 200000.0;
    start_of_run();

    // Each lane meets every offset twice at LOCK_COUNT 6, then a few at 2, 3
    // and 15. Most probes put a header error just past the bound, and the rest
    // one just short of LOCK_COUNT headers. The chance passes step the true
    // pass through every tracker, at offsets spread over every search slot.
    for (int wake = 0; wake < 300; wake++) begin
      int lock_count = wake < 264 ? 6 : wake < 276 ? 2 : wake < 288 ? 3 : 15;
      int chance     = (11 * wake / 3 + (wake < 132 ? 0 : 8)) % TRACKERS;
      if (lock_count != lock_setting) begin
        write_register(ADDR_CTRL, 0);
        write_register(ADDR_LOCK, lock_count);
        write_register(ADDR_CTRL, 1);
        lock_setting = lock_count;
      end
      for (int n = 0; n < 4; n++) begin
        bit past = (wake + n) % 4 != 3;
        delays[n]       = 160 + (wake + 33 * n) % 132;
        error_blocks[n] = past ? lock_blocks(lock_count) : lock_count - 1;
        chances[n]      = (past && lock_count > SEARCH_BLOCKS) ? chance : 0;
      end
      probe_wake(delays, chances, error_blocks, lock_count);
    end
    check_counters("lock_sweep");
    clear_one_by_one(32'hF);
  endtask

  // --------------------------------------------------------------------------
  // Lock search at every slot and in-block rank
  // --------------------------------------------------------------------------

  // A lane whose clock starts while the flush request is low leaves flush at
  // its second edge, so search block 0 begins with the second probe word.
  localparam int SEARCH_START = 40;
  localparam int RANK_LOCK    = 6;

  typedef struct {
    int slot;
    int rank;
    int block;
    int held;
  } rank_plan_t;

  typedef struct {
    int lock_block;
    int lock_offset;
    int drops;
    int rank;
    int tracker;
    bit ambiguous;
  } search_outcome_t;

  function automatic bit probe_valid(const ref bit bits [$], input int position);
    return valid_header({bits[position + 3], bits[position + 2], bits[position + 1],
                         bits[position]});
  endfunction

  // First held offset, in a schedule block ahead of the rank block that the
  // previous header's guard bits do not reach
  function automatic int held_start(rank_plan_t plan);
    int offset = SEARCH_OFFSETS * plan.block + plan.slot;
    return offset + 7 > 132 ? SEARCH_OFFSETS : 0;
  endfunction

  // Most held trackers that still leave the pass its rank and keep the held
  // pairs clear of the rank pairs
  function automatic int held_most(rank_plan_t plan);
    int offset = SEARCH_OFFSETS * plan.block + plan.slot;
    int low    = plan.rank > 0 ? offset - 2 * plan.rank - 2 : offset - 3;
    int most   = (low - held_start(plan) - 6) / 2;
    if (plan.block == 0 || most < 0)
      return 0;
    return most < TRACKERS - 1 - plan.rank ? most : TRACKERS - 1 - plan.rank;
  endfunction

  // Headers stand between 1,0,1 and 1,0,1 among zeros, as in the probes. In
  // the rank block, bit pairs alternating down from the header make every
  // second offset below it pass, one for each lower rank, closed by 1,0.
  // Held passes come from the same pairs at the start of an earlier schedule
  // block, repeated in every block up to the rank block and closed by 0,1.
  function automatic void rank_bits(output bit bits [$], input rank_plan_t plan,
                                    input bit [3:0] headers [PROBE_BLOCKS]);
    int offset = SEARCH_OFFSETS * plan.block + plan.slot;
    int start  = held_start(plan);
    int total  = SEARCH_START + 132 * PROBE_BLOCKS + 8;
    bits.delete();
    repeat (total)
      bits.push_back(1'b0);
    for (int k = 0; k < PROBE_BLOCKS; k++) begin
      int first = SEARCH_START + 132 * k + offset;
      int base  = SEARCH_START + 132 * k + start;
      for (int i = 0; i < 4; i++)
        bits[first + i] = headers[k][i];
      bits[first + 4] = 1;
      bits[first + 6] = 1;
      if (k == plan.block && plan.rank > 0) begin
        for (int j = 1; j <= plan.rank; j++) begin
          bits[first - 2 * j]     = headers[k][0] ^ j[0];
          bits[first - 2 * j + 1] = headers[k][0] ^ j[0];
        end
        bits[first - 2 * plan.rank - 2] = 1;
      end else begin
        bits[first - 3] = 1;
        bits[first - 1] = 1;
      end
      if (plan.held > 0 && k >= start / SEARCH_OFFSETS && k <= plan.block) begin
        for (int m = 0; m <= plan.held; m++) begin
          bits[base + 2 * m]     = m[0];
          bits[base + 2 * m + 1] = m[0];
        end
        bits[base + 2 * plan.held + 3] = 1;
      end
    end
  endfunction

  // The lock search as the specification states it, over the probe bits
  function automatic search_outcome_t search_model(const ref bit bits [$],
                                                   input int watch_block,
                                                   input int watch_offset);
    search_outcome_t outcome;
    bit busy    [TRACKERS];
    int offsets [TRACKERS];
    int counts  [TRACKERS];

    outcome = '{lock_block: -1, lock_offset: -1, drops: 0, rank: -1, tracker: -1,
                ambiguous: 0};
    foreach (busy[t])
      busy[t] = 0;
    for (int k = 0; k < PROBE_BLOCKS - 1; k++) begin
      int base    = SEARCH_START + 132 * k;
      int rank    = 0;
      bit dropped = 0;

      // Trackers, freed at the first invalid header
      for (int t = 0; t < TRACKERS; t++) begin
        if (!busy[t])
          continue;
        if (!probe_valid(bits, base + offsets[t])) begin
          busy[t] = 0;
          continue;
        end
        counts[t]++;
        if (counts[t] >= RANK_LOCK) begin
          if (outcome.lock_block >= 0 && outcome.lock_offset != offsets[t])
            outcome.ambiguous = 1;
          outcome.lock_block  = k;
          outcome.lock_offset = offsets[t];
        end
      end
      if (outcome.lock_block >= 0)
        return outcome;

      // Passes in slot order, each to the lowest free tracker
      for (int i = 0; i < SEARCH_OFFSETS; i++) begin
        int offset = SEARCH_OFFSETS * (k % SEARCH_BLOCKS) + i;
        int free   = -1;
        if (offset >= 132 || !probe_valid(bits, base + offset))
          continue;
        for (int t = TRACKERS - 1; t >= 0; t--)
          if (!busy[t])
            free = t;
        if (k == watch_block && offset == watch_offset) begin
          outcome.rank    = rank;
          outcome.tracker = free;
        end
        rank++;
        if (free < 0) begin
          dropped = 1;
          continue;
        end
        busy[free]    = 1;
        offsets[free] = offset;
        counts[free]  = 1;
      end
      if (dropped)
        outcome.drops++;
    end
    return outcome;
  endfunction

  // Drops of the search over a probe, which starts at SEARCH_START
  function automatic void expect_probe_drops(int lane, const ref bit bits [$],
                                             input int lock_count);
    bit             valid [];
    search_result_t result;
    header_map(bits, 0, bits.size() - 3, valid);
    result = serializer[lane].searcher.run(valid, SEARCH_START, lock_count, 0);
    if (result.lock_block < 0)
      fail($sformatf("probe lane %0d: the search model finds no lock", lane));
    expect_low[CNT_TRK_BUSY + lane]  += result.drops;
    expect_high[CNT_TRK_BUSY + lane] += result.drops;
  endfunction

  // Sampling edge of the word that holds a probe bit, -1 until it comes
  function automatic realtime bit_arrival(int lane, int position);
    int word = position / 40;
    if (word >= probe_edges[lane].size())
      return -1;
    return probe_edges[lane][word];
  endfunction

  // One wake with a planned search on each lane. Each lane must lock in the
  // model's block at its offset, within the search bound, and hold the lock
  // through a single header error two blocks after it.
  task automatic rank_wake(input rank_plan_t plans [4], output bit [3:0] done);
    bit [3:0]        headers [PROBE_BLOCKS];
    bit              bits [$];
    bit              starts;
    bit [3:0]        locked;
    bit [1:0]        state;
    bit              link;
    bit [31:0]       value;
    search_outcome_t outcome [4];
    int              error_block [4];
    realtime         seen [4];
    realtime         lost [4];
    realtime         start;
    realtime         block_time = 132.0 / 40.0 * lane_period * (1.0 + SPREAD);
    realtime         latency    = 3.0 * lane_period + 4.0 * core_period + 4.0 * ctl_period;
    int              last_error = 0;

    done = 0;
    wait_ctl(12);
    lane_running = 0;
    #(2.0 * lane_period);
    for (int n = 0; n < 4; n++) begin
      int offset = SEARCH_OFFSETS * plans[n].block + plans[n].slot;
      error_block[n] = plans[n].block + RANK_LOCK + 1;
      probe_headers(headers, error_block[n]);
      rank_bits(bits, plans[n], headers);
      outcome[n] = search_model(bits, plans[n].block, offset);
      expect_probe_drops(n, bits, RANK_LOCK);
      if (outcome[n].rank != plans[n].rank || outcome[n].tracker != plans[n].held + plans[n].rank
          || outcome[n].lock_block != plans[n].block + RANK_LOCK - 1
          || outcome[n].lock_offset != offset || outcome[n].drops != 0 || outcome[n].ambiguous)
        fail($sformatf("rank plan lane %0d slot %0d rank %0d block %0d held %0d: model gives rank %0d tracker %0d lock block %0d offset %0d, %0d drops",
                       n, plans[n].slot, plans[n].rank, plans[n].block, plans[n].held,
                       outcome[n].rank, outcome[n].tracker, outcome[n].lock_block,
                       outcome[n].lock_offset, outcome[n].drops));
      serializer[n].load_probe(bits);
      phy_data[n] = serializer[n].next_word(starts);
      probe_edges[n].delete();
      seen[n] = -1;
      lost[n] = -1;
      if (error_block[n] > last_error)
        last_error = error_block[n];
    end
    ctl_slot();
    sb_wake = 1;
    wait_ctl(40);
    probing      = 4'hF;
    lane_running = 4'hF;
    start        = $realtime;

    // Lock times, and any loss of lock up to the header error and after it
    do begin
      read_status(locked, state, link);
      for (int n = 0; n < 4; n++) begin
        if (locked[n] && seen[n] < 0)
          seen[n] = axi.read_taken_time;
        if (!locked[n] && seen[n] >= 0 && lost[n] < 0)
          lost[n] = axi.read_taken_time;
      end
    end while ($realtime - start < (last_error + 4) * block_time);

    // Back to sleep
    ctl_slot();
    sb_wake = 0;
    start = $realtime;
    do
      read_status(locked, state, link);
    while ((state != STATE_SLEEP || locked != 0) && $realtime - start < 1000.0);
    if (state != STATE_SLEEP || locked != 0)
      fail($sformatf("rank probe link not asleep (STATE %0d, LOCKED %b)", state, locked));
    probing = 0;

    // The latency allows two lane cycles to evaluate the block's last word,
    // the lock synchronizer and one status read.
    for (int n = 0; n < 4; n++) begin
      int      offset = SEARCH_OFFSETS * plans[n].block + plans[n].slot;
      int      block  = outcome[n].lock_block;
      int      bound  = SEARCH_BLOCKS + RANK_LOCK - 2;
      realtime low    = bit_arrival(n, SEARCH_START + 132 * block + offset + 3);
      realtime high   = bit_arrival(n, SEARCH_START + 132 * block + 134);
      realtime limit  = bit_arrival(n, SEARCH_START + 132 * bound + 134);
      string   where  = $sformatf("rank probe lane %0d slot %0d rank %0d block %0d held %0d",
                                  n, plans[n].slot, plans[n].rank, plans[n].block,
                                  plans[n].held);
      if (verbose)
        $display("%s: locked %0.3f, block %0d from %0.3f to %0.3f (+%0.3f)", where, seen[n],
                 block, low, high, seen[n] - high);
      if (seen[n] < 0) begin
        fail($sformatf("%s never locked", where));
        continue;
      end
      if (low < 0 || seen[n] < low)
        fail($sformatf("%s locked at %0.3f ns, before the header of block %0d came",
                       where, seen[n], block));
      else if (high < 0 || seen[n] > high + latency)
        fail($sformatf("%s locked at %0.3f ns, after search block %0d ended at %0.3f ns",
                       where, seen[n], block, high));
      else if (limit < 0 || seen[n] > limit + latency)
        fail($sformatf("%s locked at %0.3f ns, past the search bound", where, seen[n]));
      else if (lost[n] >= 0)
        fail($sformatf("%s lost its lock at %0.3f ns, so it locked at a wrong offset",
                       where, lost[n]));
      else
        done[n] = 1;

      // The header error is counted only at the true offset
      expect_low[CNT_HDR_ERR + n]++;
      expect_high[CNT_HDR_ERR + n]++;
      interrupt_must[INT_HDR_ERR] = 1;
      read_register(ADDR_COUNTERS + 4 * (CNT_HDR_ERR + n), value);
      if (value[15:0] != expect_low[CNT_HDR_ERR + n])
        fail($sformatf("%s: CNT_HDR_ERR reads %0d, expected %0d", where, value[15:0],
                       expect_low[CNT_HDR_ERR + n]));
    end
  endtask

  // Every lane places the true pass at every search slot and every in-block
  // rank that chance passes can give it, in varied schedule blocks and behind
  // varied numbers of held trackers.
  task automatic sweep_lock_ranks();
    rank_plan_t plans [4];
    rank_plan_t pairs [$];
    bit [3:0]   done;
    int         covered [4];

    if (lock_setting != RANK_LOCK) begin
      write_register(ADDR_CTRL, 0);
      write_register(ADDR_LOCK, RANK_LOCK);
      write_register(ADDR_CTRL, 1);
      lock_setting = RANK_LOCK;
    end

    for (int slot = 0; slot < SEARCH_OFFSETS; slot++)
      for (int rank = 0; rank <= slot / 2 && rank < TRACKERS; rank++)
        pairs.push_back('{slot: slot, rank: rank, block: 0, held: 0});
    foreach (covered[n])
      covered[n] = 0;

    for (int wake = 0; wake < pairs.size(); wake++) begin
      for (int n = 0; n < 4; n++) begin
        rank_plan_t plan = pairs[(wake + 56 * n) % pairs.size()];
        int         last = (131 - plan.slot) / SEARCH_OFFSETS;
        plan.block = (wake + n) % (last + 1);
        plan.held  = (7 * wake + 5 * n) % (held_most(plan) + 1);
        plans[n]   = plan;
      end
      rank_wake(plans, done);
      foreach (covered[n])
        covered[n] += done[n];
    end

    foreach (covered[n])
      if (covered[n] != pairs.size())
        fail($sformatf("lane %0d locked as planned at %0d of %0d slot and rank pairs", n,
                       covered[n], pairs.size()));
    $display("lock ranks: %0d slot and rank pairs on every lane", pairs.size());
  endtask

  task automatic test_lock_ranks();
    watchdog_ns = 200000.0;
    start_of_run();
    sweep_lock_ranks();
    check_counters("lock_ranks");
  endtask

  // Both sweeps share one run, since the sign-off bench takes twelve runs at most
  task automatic test_lock_sweeps();
    test_lock_sweep();
    sweep_lock_ranks();
    check_counters("lock_ranks");
  endtask

  // --------------------------------------------------------------------------
  // Selective-update rectangles and the descriptor queue
  // --------------------------------------------------------------------------

  task automatic test_sdp_rect();
    int        delays [4];
    bit [31:0] value;
    bit [13:0] width  = 14'd640;
    bit [13:0] height = 14'd480;

    watchdog_ns = 40000.0;
    start_of_run(width, height);
    source.sdp_per_line = 0;
    random_delays(delays, 3, 0);
    bring_up(delays, 1);
    latency_check = 1;

    // Accepted, at the bounds and inside
    push_rectangle(0, 0, 1, 1);
    push_rectangle(0, 0, width, height);
    push_rectangle(width - 1, height - 1, 1, 1);
    push_rectangle(10, 20, width - 10, height - 20);
    source.directed.push_back(rectangle_block(5, 6, 7, 8, {128{1'b1}}));

    // Rejected at each bound, zero size and overflowing sums
    push_rectangle(0, 0, 0, 5);
    push_rectangle(0, 0, 5, 0);
    push_rectangle(width - 5, 0, 6, 1);
    push_rectangle(0, height - 5, 1, 6);
    push_rectangle(width, 0, 1, 1);
    push_rectangle(0, height, 1, 1);
    push_rectangle(14'h3FFF, 0, 14'h3FFF, 1);
    push_rectangle(0, 14'h3FFF, 1, 14'h3FFF);
    push_rectangle(1, 1, 14'h3FFF, 1);

    // Other packet types
    source.directed.push_back(sdp_block(8'h00, source.random_bits()));
    source.directed.push_back(sdp_block(8'h02, source.random_bits()));
    source.directed.push_back(sdp_block(8'hFF, source.random_bits()));
    for (int k = 0; k < 30; k++) begin
      source.directed.push_back(source.random_sdp());
      source.add_line();
      while (source.content.size() > 0)
        source.directed.push_back(source.content.pop_front());
    end
    quiesce();
    check_counters("rectangles");
    expect_register(ADDR_QUEUE_LEVEL, 0);

    // Queue full while desc_ready is low
    core_slot();
    desc_ready = 0;
    for (int k = 0; k < 260; k++)
      source.directed.push_back(source.random_rectangle(1));
    quiesce();
    expect_register(ADDR_QUEUE_LEVEL, 256, 32'h1FF);
    expect_low[CNT_DESC_DROP]  = 4;
    expect_high[CNT_DESC_DROP] = 4;
    interrupt_must[INT_DESC_DROP] = 1;
    check_counters("queue full");
    board.allow_descriptor_drop = 1;
    core_slot();
    desc_ready = 1;
    wait_core(600);
    expect_register(ADDR_QUEUE_LEVEL, 0);
    if (descriptors_seen < 256 + 5)
      fail($sformatf("only %0d descriptors left the queue", descriptors_seen));

    // A new panel size applies to later packets
    width  = 14'd1200;
    height = 14'd800;
    write_register(ADDR_PANEL, {2'b0, height, 2'b0, width});
    stream.set_panel(width, height);
    source.panel_width  = width;
    source.panel_height = height;
    resume();
    source.sdp_per_line = 2;
    wait_groups(150);
    quiesce();
    board.allow_descriptor_drop = 0;
    check_counters("new panel");
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  task automatic check_slave_error(input bit [11:0] address);
    logic [1:0]  response;
    logic [31:0] data;
    axi.read(address, data, response);
    if (response != SLVERR || data != 0)
      fail($sformatf("read of unmapped %h answered %0d with %h", address, response, data));
    axi.write(address, 32'hFFFF_FFFF, response);
    if (response != SLVERR)
      fail($sformatf("write to unmapped %h answered %0d", address, response));
  endtask

  task automatic test_regs();
    int          delays [4];
    bit [31:0]   value;
    bit [31:0]   previous;
    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    logic [1:0]  response;
    bit          read_first;
    bit [11:0]   unmapped [8] = '{12'h024, 12'h028, 12'h03C, 12'h088, 12'h0FC, 12'h100,
                                  12'h800, 12'hFFC};
    bit [11:0]   others [7]   = '{ADDR_PANEL, ADDR_LOCK, ADDR_INT_STATUS, ADDR_CNT_CLEAR,
                                  ADDR_STATUS, ADDR_ID, 12'h024};

    watchdog_ns = 40000.0;
    build(0);
    reset_all();
    monitors_on = 1;

    // Reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, 0);
    expect_register(ADDR_PANEL, 0);
    expect_register(ADDR_LOCK, 6);
    expect_register(ADDR_STATUS, 0);
    expect_register(ADDR_INT_STATUS, 0);
    expect_register(ADDR_INT_ENABLE, 0);
    expect_register(ADDR_QUEUE_LEVEL, 0);
    expect_register(ADDR_CNT_CLEAR, 0);
    for (int k = 0; k < COUNTERS; k++)
      expect_register(ADDR_COUNTERS + 4 * k, 0);
    if (seen_sb_irq || seen_sb_link_up)
      fail("sb_irq or sb_link_up high after reset");

    // Read-write bits, reserved bits read 0
    write_register(ADDR_PANEL, 32'hFFFF_FFFF);
    expect_register(ADDR_PANEL, 32'h3FFF_3FFF);
    write_register(ADDR_PANEL, 32'h1234_5678);
    expect_register(ADDR_PANEL, 32'h1234_1678);
    write_register(ADDR_LOCK, 32'hFFFF_FFF9);
    expect_register(ADDR_LOCK, 32'h9);
    write_register(ADDR_LOCK, 6);
    write_register(ADDR_INT_ENABLE, 32'hFFFF_FF5A);
    expect_register(ADDR_INT_ENABLE, 32'h5A);
    write_register(ADDR_INT_ENABLE, 0);
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 0);

    // Byte enables
    write_register(ADDR_PANEL, 32'h0000_0000);
    axi.write(ADDR_PANEL, 32'h2A55_3AA5, response, 4'b0101);
    expect_register(ADDR_PANEL, 32'h0055_00A5);
    write_register(ADDR_PANEL, 0);

    // Read-only registers ignore writes
    write_register(ADDR_ID, 0);
    expect_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 0);
    write_register(ADDR_QUEUE_LEVEL, 32'hFFFF_FFFF);
    expect_register(ADDR_QUEUE_LEVEL, 0);
    write_register(ADDR_COUNTERS, 32'hFFFF_FFFF);
    expect_register(ADDR_COUNTERS, 0);
    write_register(ADDR_INT_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_INT_STATUS, 0);

    // Unmapped addresses
    write_register(ADDR_PANEL, 32'h0123_0456);
    foreach (unmapped[a])
      check_slave_error(unmapped[a]);
    expect_register(ADDR_PANEL, 32'h0123_0456);

    // Address and data apart, in either order
    axi.write(ADDR_PANEL, 32'h0200_0300, response, 4'hF, 3);
    expect_register(ADDR_PANEL, 32'h0200_0300);
    axi.write(ADDR_PANEL, 32'h0280_0380, response, 4'hF, -3);
    expect_register(ADDR_PANEL, 32'h0280_0380);

    // Read and write meeting in one cycle
    axi.write_with_read(ADDR_PANEL, 32'h0111_0222, ADDR_PANEL, read_data, read_response,
                        write_response, read_first);
    if (read_data != 32'h0280_0380)
      fail($sformatf("read beside a write returned %h, expected the old %h", read_data,
                     32'h0280_0380));
    if (!read_first)
      fail("the write answered previous the read that met it");
    if (read_response != OKAY || write_response != OKAY)
      fail("read and write in one cycle not answered OKAY");
    expect_register(ADDR_PANEL, 32'h0111_0222);
    axi.write_with_read(ADDR_INT_ENABLE, 32'h3C, ADDR_INT_ENABLE, read_data,
                        read_response, write_response, read_first);
    if (read_data != 0)
      fail($sformatf("INT_ENABLE read beside its write returned %h", read_data));
    expect_register(ADDR_INT_ENABLE, 32'h3C);

    // Events set INT_STATUS and counters
    configure(14'd800, 14'd600);
    source.sdp_per_line     = 2;
    source.reject_percent   = 50;
    random_delays(delays, 1, 3);
    bring_up(delays, 1);
    source.directed.push_back(line_start_block(5, source.random_bits()));
    source.directed.push_back(source.video_block());
    source.directed.push_back(control_block(TYPE_LINE_END, source.random_bits()));
    wait_groups(100);
    quiesce();
    check_counters("events");

    // Interrupt enables gate sb_irq
    read_register(ADDR_INT_STATUS, previous);
    for (int b = 0; b < 8; b++) begin
      write_register(ADDR_INT_ENABLE, 1 << b);
      wait_ctl(2);
      if (seen_sb_irq != previous[b])
        fail($sformatf("sb_irq %0d with only INT_ENABLE bit %0d and INT_STATUS %h", seen_sb_irq,
                       b, previous));
    end
    write_register(ADDR_INT_ENABLE, 32'hFF);

    // Write 1 to clear, one bit at a time; 0 leaves bits alone
    write_register(ADDR_INT_STATUS, 0);
    expect_register(ADDR_INT_STATUS, previous);
    for (int b = 0; b < 8; b++) begin
      write_register(ADDR_INT_STATUS, 1 << b);
      previous[b] = 0;
      expect_register(ADDR_INT_STATUS, previous);
    end
    board.interrupts_cleared();
    interrupt_must = 0;
    wait_ctl(2);
    if (seen_sb_irq)
      fail("sb_irq high with INT_STATUS clear");

    clear_one_by_one(32'h3FFFF);
    expect_register(ADDR_CNT_CLEAR, 0);
    check_counters("cleared");

    // Clear and interrupt clear against a burst of one event a cycle
    clear_against_events();
    quiesce();
    clear_interrupts();
    clear_counters(32'h3FFFF);
    check_counters("end of registers");

    // Each byte enable alone, with the receiver disabled
    stop_requested = 1;
    write_register(ADDR_CTRL, 0);
    for (int b = 0; b < 4; b++) begin
      write_register(ADDR_PANEL, 0);
      axi.write(ADDR_PANEL, 32'hFFFF_FFFF, response, 4'(1 << b));
      expect_register(ADDR_PANEL, 32'h3FFF_3FFF & (32'hFF << (8 * b)));
    end

    // INT_ENABLE takes byte 0 alone, and writes elsewhere leave it
    write_register(ADDR_INT_ENABLE, 32'h5A);
    for (int b = 0; b < 4; b++) begin
      axi.write(ADDR_INT_ENABLE, 32'hFFFF_FFA5, response, 4'(1 << b));
      expect_register(ADDR_INT_ENABLE, b == 0 ? 32'hA5 : 32'h5A);
      write_register(ADDR_INT_ENABLE, 32'h5A);
    end
    axi.write(ADDR_INT_ENABLE, 32'hFFFF_FFFF, response, 4'b0000);
    expect_register(ADDR_INT_ENABLE, 32'h5A);
    axi.write(ADDR_LOCK, 32'hFFFF_FFF9, response, 4'b1110);
    expect_register(ADDR_LOCK, 6);
    axi.write(ADDR_CTRL, 32'hFFFF_FFFF, response, 4'b1110);
    expect_register(ADDR_CTRL, 0);

    foreach (others[a])
      for (int lead = -2; lead <= 2; lead += 2) begin
        write_register(ADDR_INT_ENABLE, 32'h5A);
        axi.write(others[a], 32'h0000_00A5, response, 4'hF, lead);
        expect_register(ADDR_INT_ENABLE, 32'h5A);
      end
    expect_register(ADDR_PANEL, 32'h0000_00A5);
    expect_register(ADDR_LOCK, 32'h5);
    write_register(ADDR_LOCK, 6);

    // Control reset right after an INT_ENABLE write
    write_register(ADDR_INT_ENABLE, 32'hA5);
    pulse_ctl_reset(16);
    wait_ctl(4);
    read_register(ADDR_INT_ENABLE, value);
    if (value != 0)
      fail($sformatf("regs: INT_ENABLE reads %h after a control reset, expected 0", value));
    write_register(ADDR_INT_ENABLE, 0);
  endtask

  // A backlog of rejected rectangles drains at one decode a core cycle. The
  // counter then counts every core cycle, so a clear that met an event shows
  // as a count one too low.
  task automatic clear_against_events();
    logic [1:0] response;
    logic [31:0] first_value;
    logic [31:0] second_value;
    realtime     first_read;
    realtime     second_read;
    realtime     clear_edge;
    int          window;
    int          expected;
    int          training;

    // The stall must stay within the 52 blocks a lane FIFO absorbs, so the
    // backlog is held to about 45 blocks a lane.
    source.sdp_per_line = 0;
    quiesce();

    // A marker or training group inside the burst would break the run of
    // rejects, so the burst follows a marker group and no training is sent.
    training = source.training_percent;
    source.training_percent = 0;
    while (source.dense_left > 0 || source.groups_to_marker() < 64)
      @(posedge core_clk);
    source.directed.push_back(line_start_block(8, source.random_bits()));
    for (int k = 0; k < 8; k++)
      source.directed.push_back(source.video_block());
    source.directed.push_back(control_block(TYPE_LINE_END, source.random_bits()));
    for (int k = 0; k < 150; k++)
      source.directed.push_back(rectangle_block(0, 0, 0, 0, source.random_bits()));
    core_slot();
    pix_ready = 0;
    while (source.directed.size() > 0)
      @(posedge core_clk);
    wait_groups(2);
    source.training_percent = training;
    wait_core(20);
    clear_counters(1 << CNT_RECT_REJECT);
    core_slot();
    pix_ready = 1;

    // Density of the burst from two reads
    wait_core(20);
    axi.read(ADDR_COUNTERS + 4 * CNT_RECT_REJECT, first_value, response);
    first_read = axi.read_taken_time;
    axi.read(ADDR_COUNTERS + 4 * CNT_RECT_REJECT, second_value, response);
    second_read = axi.read_taken_time;
    window = int'((second_read - first_read) / core_period);
    if (second_value - first_value != window) begin
      fail($sformatf("burst of rejects not one a cycle (%0d in %0d cycles), clear check not run",
                     second_value - first_value, window));
      return;
    end

    // Clear, then read while the burst goes on
    axi.write(ADDR_CNT_CLEAR, 1 << CNT_RECT_REJECT, response);
    clear_edge = axi.write_done_time + ctl_period;
    axi.read(ADDR_COUNTERS + 4 * CNT_RECT_REJECT, first_value, response);
    first_read = axi.read_taken_time;
    expected = int'((first_read - clear_edge) / core_period) - 1;
    if (first_value != expected)
      fail($sformatf("counter cleared at %0.3f ns and read at %0.3f ns gives %0d, expected %0d",
                     clear_edge, first_read, first_value, expected));

    // Interrupt bit cleared while events go on stays set
    axi.write(ADDR_INT_STATUS, 1 << INT_RECT_REJECT, response);
    expect_register(ADDR_INT_STATUS, 1 << INT_RECT_REJECT, 1 << INT_RECT_REJECT);
    wait_core(300);
    board.parse_all();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic pulse_lane_reset(input int lane, input int cycles);
    drive_lane_reset(lane, 0);
    wait_lane(lane, cycles);
    drive_lane_reset(lane, 1);
  endtask

  task automatic pulse_core_reset(input int cycles);
    core_slot();
    core_rst_n = 0;
    core_in_reset   = 1;
    core_reset_edge = $realtime;
    stop_requested  = 1;
    restart_searches();
    wait_core(cycles);
    #(drive_delay);
    core_rst_n = 1;
    wait_core(3);
    core_in_reset  = 0;
    stop_requested = 0;
    board.link_lost($realtime, 1);
    for (int k = 0; k < COUNTERS; k++) begin
      expect_low[k]  = 0;
      expect_high[k] = 0;
    end
    keep_search_drops();
    interrupt_must = 0;
    interrupt_may  = 0;
  endtask

  // The control reset acts on the registers at the third ctl_clk edge after
  // its port falls, and the core takes PANEL, ENABLE and LOCK in the core
  // cycle that starts there.
  task automatic take_ctl_reset(input realtime fall);
    realtime action = ctl_edge_after(fall, 3);
    wait_until(action + drive_delay);
    lock_setting     = 6;
    ctl_reset_number = board.control_reset(action);
  endtask

  // Rectangles around the action are judged once the core has stopped
  // reading the old stream.
  function automatic void judge_ctl_reset(string where);
    string reason;
    if (!board.judge_reset(ctl_reset_number, core_period, pix_stall_time < link_up_time, reason))
      fail($sformatf("%s: no model choice judges the rectangles around the control reset as the core did: %s",
                     where, reason));
  endfunction

  // The counters and INT_STATUS live in the core domain and keep their
  // values through a control reset.
  task automatic pulse_ctl_reset(input int cycles);
    ctl_slot();
    ctl_rst_n = 0;
    ctl_in_reset   = 1;
    ctl_reset_edge = $realtime;
    stop_requested = 1;
    take_ctl_reset($realtime);
    wait_ctl(cycles - 3);
    #(drive_delay);
    ctl_rst_n = 1;
    judge_ctl_reset("control reset");
    fork
      begin
        wait_ctl(2);
        if (ctl_rst_n)
          ctl_in_reset = 0;
      end
    join_none
  endtask

  // A line of rectangles that the panel accepts, each after a beat, so that
  // the control reset acts while they are decoded. The reset falls a few
  // beats into the line.
  task automatic rectangle_line(input int pairs);
    int first = source.serial;
    int index = -1;
    source.directed.push_back(line_start_block(16'(pairs), source.random_bits()));
    for (int k = 0; k < pairs; k++) begin
      source.directed.push_back(source.random_rectangle(1));
      source.directed.push_back(source.video_block());
    end
    source.directed.push_back(control_block(TYPE_LINE_END, source.random_bits()));
    while (index < 0) begin
      @(posedge core_clk);
      for (int b = stream.blocks.size() - 1; b >= 0 && b >= stream.blocks.size() - 400; b--)
        if (stream.blocks[b].header != SYNC_CONTROL && stream.blocks[b].payload[31:0] == first + 3)
          index = b;
    end
    while (stream.offered[index] < 0)
      @(posedge core_clk);
    wait_core($urandom_range(0, 24));
  endtask

  // Read in the first cycle after the control reset ends
  task automatic read_after_ctl_reset();
    logic [31:0] data;
    logic [1:0]  response;
    realtime     taken;
    realtime     release_edge = $realtime;
    axi.read_when_ready(ADDR_ID, data, response, taken);
    ctl_in_reset = 0;
    if (data != ID_VALUE || response != OKAY)
      fail($sformatf("first read after the control reset returned %h, response %0d", data,
                     response));
    if (taken < release_edge + 1.5 * ctl_period)
      fail("a read was taken while the control domain was in reset");
    if (taken > release_edge + 4.5 * ctl_period)
      fail($sformatf("first read after the control reset taken %0.1f cycles late",
                     (taken - release_edge) / ctl_period));
  endtask

  // Back to SLEEP with the lanes still fed, then a fresh wake
  task automatic relink(input int skew);
    int delays [4];
    random_delays(delays, skew, $urandom_range(0, 3));
    stop_requested = 1;
    ctl_slot();
    sb_wake = 0;
    wait_ctl(40);
    source.sleep();
    configure(14'd1920, 14'd1080);
    bring_up(delays, 0);
  endtask

  task automatic test_resets();
    int delays [4];

    watchdog_ns = 300000.0;
    start_of_run();
    random_delays(delays, 2, 0);
    bring_up(delays, 1);
    wait_groups(30);

    // Each lane reset alone, mid-traffic
    for (int n = 0; n < 4; n++) begin
      pulse_lane_reset(n, 16);
      check_counters($sformatf("lane %0d reset", n), 0);
      wait_link_up(6000.0);
      wait_groups(20);
    end

    // Core reset alone, mid-traffic
    pulse_core_reset(16);
    check_counters("core reset", 0);
    wait_link_up(6000.0);
    wait_groups(20);

    // Control reset alone, with a read waiting for its end, while rectangles
    // are decoded
    rectangle_line(24);
    fork
      pulse_ctl_reset(16);
      begin
        wait (!ctl_rst_n);
        @(posedge ctl_rst_n);
        read_after_ctl_reset();
      end
    join
    expect_register(ADDR_CTRL, 0);
    expect_register(ADDR_PANEL, 0);
    check_counters("control reset", 0);
    relink(3);
    wait_groups(20);

    // All resets together at their minimum lengths
    quiesce();
    ctl_slot();
    sb_wake = 0;
    source.sleep();
    reset_all();
    check_counters("all resets", 0);
    resume();
    relink(1);
    wait_groups(20);

    // Resets at each cycle of a crossing: flush handshake, lane event, clear
    for (int phase = 0; phase < 4; phase++) begin
      quiesce();
      ctl_slot();
      sb_wake = 0;
      wait_ctl(20);
      source.sleep();
      resume();
      random_delays(delays, 0, -1);
      wake_link(delays);
      wait_core(phase);
      pulse_core_reset(16);
      check_counters($sformatf("core reset in the flush, phase %0d", phase), 0);
      wait_link_up(6000.0);
      wait_groups(10);

      source.training_percent = 0;
      wait_sparse(30);
      begin
        int previous = stream.corrupted[phase];
        source.corrupt[phase] = 1;
        while (stream.corrupted[phase] == previous)
          @(posedge core_clk);
        while (stream.arrival[stream.last_corrupted[phase]] < 0)
          @(posedge lane_clk[phase]);
      end
      wait_lane(phase, phase);
      pulse_lane_reset(phase, 16);
      expect_high[CNT_HDR_ERR + phase] += 1;
      interrupt_may[INT_HDR_ERR] = 1;
      check_counters($sformatf("lane reset after a header error, phase %0d", phase), 0);
      wait_link_up(6000.0);
      wait_groups(10);

      quiesce();
      clear_counters(32'h3FFFF);
      clear_interrupts();
      wait_ctl(phase);
      fork
        pulse_ctl_reset(16);
        begin
          wait (!ctl_rst_n);
          @(posedge ctl_rst_n);
          read_after_ctl_reset();
        end
      join
      check_counters($sformatf("control reset after a clear, phase %0d", phase), 0);
      relink(0);
      resume();
      wait_groups(10);
    end

    // Each reset against each transfer once, from the reset sweep
    short_sweep();

    // Test mode: each domain's reset follows its port
    quiesce();
    ctl_slot();
    sb_wake = 0;
    source.sleep();
    wait_ctl(20);
    test_mode = 1;
    reset_all();
    check_counters("resets in test mode", 0);
    resume();
    relink(2);
    wait_groups(20);
    pulse_lane_reset(0, 16);
    wait_link_up(6000.0);
    wait_groups(20);
    quiesce();
    check_counters("resets");
  endtask

  // --------------------------------------------------------------------------
  // Random start state
  // --------------------------------------------------------------------------

  task automatic test_reset_random();
    int delays [4];

    watchdog_ns = 20000.0;
    build(1);

    // The design runs from whatever state it powered up in, unjudged.
    repeat (200) begin
      core_slot();
      sb_wake    = 1'($urandom);
      pix_ready  = 1'($urandom);
      desc_ready = 1'($urandom);
    end
    core_slot();
    sb_wake    = 0;
    pix_ready  = 1;
    desc_ready = 1;
    reset_all();
    monitors_on = 1;
    check_counters("after reset from a random state");
    configure(14'd1920, 14'd1080);
    random_delays(delays, 4, 2);
    bring_up(delays, 1);
    latency_check = 1;
    wait_groups(200);
    quiesce();
    check_counters("reset_random");
  endtask

  // --------------------------------------------------------------------------
  // Overflow and loss of lock
  // --------------------------------------------------------------------------

  task automatic test_overflow();
    int delays [4];

    watchdog_ns = 60000.0;
    start_of_run();

    // A long stall overflows the leading lane, each lane in turn
    for (int first = 0; first < 4; first++) begin
      bit [31:0] value;
      lead_delays(delays, 3, first);
      bring_up(delays, 1);
      wait_groups(30);
      core_slot();
      pix_ready = 0;
      expect_link_drop(1200.0);
      wait_core(50);
      #(drive_delay);
      pix_ready = 1;
      for (int n = 0; n < 4; n++)
        expect_high[CNT_OVERFLOW + n] = 64;
      interrupt_must[INT_OVERFLOW] = 1;
      wait_link_up(6000.0);
      wait_groups(60);
      read_register(ADDR_COUNTERS + 4 * (CNT_OVERFLOW + first), value);
      if (value == 0)
        fail($sformatf("no write counted as dropped on leading lane %0d after the stall", first));
      quiesce();
      check_counters($sformatf("overflow on lane %0d", first));
      clear_counters(32'h3FFFF);
      clear_interrupts();
      if (first < 3) begin
        sleep_link();
        resume();
      end
    end

    // Loss of lock on one lane
    source.training_percent = 0;
    wait_sparse(30);
    inject_header_errors(1, 4);
    expect_link_drop(1000.0);
    wait_link_up(6000.0);
    wait_groups(40);

    // A marker group whose numbers disagree
    wait_sparse(0);
    while (source.groups_to_marker() > 2)
      @(posedge core_clk);
    source.marker_skew_lane = 2;
    expect_low[CNT_MARKER_ERR]++;
    expect_high[CNT_MARKER_ERR]++;
    interrupt_must[INT_MARKER_ERR] = 1;
    expect_link_drop(4000.0);
    wait_link_up(6000.0);
    wait_groups(40);

    quiesce();
    check_counters("overflow");
  endtask

  // --------------------------------------------------------------------------
  // Core reset with the lane clocks stopped, staggered lane clock starts
  // --------------------------------------------------------------------------

  task automatic test_sleep_stopped();
    int      delays [4];
    realtime starts [4];
    realtime wake_at;
    int      order [4];

    watchdog_ns = 40000.0;
    start_of_run();
    random_delays(delays, 2, 1);
    bring_up(delays, 1);
    wait_groups(40);
    sleep_link();

    // Core reset while every lane clock is stopped
    lane_running = 0;
    #(200.0);
    pulse_core_reset(16);
    #(300.0);
    lane_running = 4'hF;
    #(100.0);
    check_counters("core reset with lane clocks stopped");
    random_delays(delays, 3, 2);
    resume();
    bring_up(delays, 0);
    latency_check = 1;
    wait_groups(80);
    sleep_link();
    latency_check = 0;

    // Wake with the lane clocks starting up to 30 blocks apart
    for (int round = 0; round < 2; round++) begin
      lane_running = 0;
      #(100.0);
      for (int n = 0; n < 4; n++) begin
        delays[n] = 0;
        starts[n] = $urandom_range(0, 30 * 132 * 1000 / 40) / 1000.0 * lane_period;
      end
      starts[round == 0 ? 3 : 0] = 30.0 * 132.0 / 40.0 * lane_period;
      stop_requested = 0;
      resume();
      ctl_slot();
      start_stream(delays);
      sb_wake = 1;
      wake_at = $realtime;
      for (int step = 0; step < 4; step++) begin
        int      next = -1;
        realtime soonest = 0;
        for (int n = 0; n < 4; n++)
          if (!lane_running[n] && (next < 0 || starts[n] < soonest)) begin
            next    = n;
            soonest = starts[n];
          end
        if (wake_at + soonest > $realtime)
          #(wake_at + soonest - $realtime);
        start_lane_clock(next, wake_at);
      end
      wait_link_up(8000.0);
      wait_groups(60);
      sleep_link();
    end
    check_counters("sleep_stopped");
  endtask

  // --------------------------------------------------------------------------
  // Cases from the protocol models
  // --------------------------------------------------------------------------

  function automatic realtime block_time();
    return 132.0 / 40.0 * lane_period * (1.0 + SPREAD);
  endfunction

  task automatic wait_blocks(input real count);
    #(count * block_time());
  endtask

  task automatic stop_lane_clock(input int lane);
    lane_running[lane] = 0;
    stopped_at[lane]   = $realtime;
  endtask

  // The PHY went on sending while the clock was stopped, from the given time.
  task automatic start_lane_clock(input int lane, input realtime since);
    serializer[lane].skip_words(int'(($realtime - since) / lane_period));
    restart_search(lane, "a clock start");
    lane_running[lane] = 1;
  endtask

  // Lane clock stopped in SLEEP, after the lane has raised its acknowledgment
  task automatic stop_in_sleep(input int lane);
    wait_lane(lane, 20);
    stop_lane_clock(lane);
  endtask

  task automatic wait_locked(input bit [3:0] lanes, input real blocks, input string where);
    bit [3:0] locked;
    bit [1:0] state;
    bit       link;
    realtime  start = $realtime;
    do
      read_status(locked, state, link);
    while ((locked & lanes) != lanes && $realtime - start < blocks * block_time());
    if ((locked & lanes) != lanes)
      fail($sformatf("%s: LOCKED %b after %0.1f blocks, expected lanes %b", where, locked,
                     blocks, lanes));
  endtask

  // No beat leaves for the given time. In SEARCH the link must also stay down.
  task automatic expect_waiting(input real blocks, input bit in_search, input string where);
    bit [3:0] locked;
    bit [1:0] state;
    bit       link;
    int       beats = beats_seen;
    int       ups   = link_ups;
    realtime  start = $realtime;
    while ($realtime - start < blocks * block_time()) begin
      read_status(locked, state, link);
      if (in_search && state != STATE_SEARCH)
        fail($sformatf("%s: STATE %0d while the link waits", where, state));
      wait_blocks(4);
    end
    if (beats_seen != beats || (in_search && link_ups != ups))
      fail($sformatf("%s: %0d beats and %0d alignments while the link waits", where,
                     beats_seen - beats, link_ups - ups));
  endtask

  task automatic expect_no_overflow(input string where);
    for (int n = 0; n < 4; n++)
      expect_register(ADDR_COUNTERS + 4 * (CNT_OVERFLOW + n), 0);
    expect_register(ADDR_INT_STATUS, 0, 1 << INT_OVERFLOW);
  endtask

  // The first beat after a restart comes from a group sampled whole after it.
  task automatic expect_start_after(input realtime restart, input real blocks,
                                    input string where);
    realtime start = $realtime;
    watched_beat  = beats_seen;
    watched_index = -1;
    while (watched_index < 0 && $realtime - start < blocks * block_time())
      @(posedge core_clk);
    watched_beat = -1;
    if (watched_index < 0)
      fail($sformatf("%s: no beat within %0.1f blocks", where, blocks));
    else if (stream.group_arrival(watched_index / 4) < restart)
      fail($sformatf("%s: first beat from block %0d, sent before the restart", where,
                     watched_index));
  endtask

  task automatic wait_link_blocks(input real blocks, input string where);
    realtime start = $realtime;
    while (!sb_link_up && $realtime - start < blocks * block_time())
      @(posedge ctl_clk);
    if (!sb_link_up)
      fail($sformatf("%s: link not aligned within %0.1f blocks", where, blocks));
  endtask

  // Lane 0 stopped in SLEEP holds the flush release while the other lanes
  // lock and write. Trimming keeps their FIFOs from overflowing.
  task automatic case_release_overflow();
    int      delays [4];
    realtime restart;
    resume();
    random_delays(delays, 0, -1);
    stop_in_sleep(0);
    wake_link(delays);
    wait_locked(4'b1110, 14, "release overflow");
    expect_waiting(76, 1, "release overflow");
    expect_no_overflow("release overflow");
    restart = $realtime;
    start_lane_clock(0, wake_time);
    fork
      wait_link_blocks(30, "release overflow");
      expect_start_after(restart, 40, "release overflow");
    join
    wait_groups(30);
    sleep_link();
  endtask

  // Lane 1 reset while the release waits for lane 0
  task automatic case_reset_in_release();
    int      delays [4];
    realtime restart;
    resume();
    random_delays(delays, 0, -1);
    stop_in_sleep(0);
    wake_link(delays);
    wait_locked(4'b1110, 14, "lane reset in the release");
    wait_blocks(36);
    drive_lane_reset(1, 0);
    wait_blocks(6);
    drive_lane_reset(1, 1);
    expect_waiting(44, 1, "lane reset in the release");
    expect_no_overflow("lane reset in the release");
    restart = $realtime;
    start_lane_clock(0, wake_time);
    fork
      wait_link_blocks(40, "lane reset in the release");
      expect_start_after(restart, 50, "lane reset in the release");
    join
    wait_groups(30);
    sleep_link();
  endtask

  // Lane 1 locks in a release held open by lane 0, writes the marker of block
  // 28, loses its lock on header errors and locks again last, in block 90 to 94.
  // Its record from before the gap is then 64 blocks (16 marker numbers)
  // behind the others' latest markers, so the numbers agree and only the
  // flush that the loss starts keeps the link off that record.
  task automatic case_release_lock_loss();
    int       delays [4];
    int       first;
    int       stale;
    int       last_error;
    int       downs;
    bit [3:0] header;
    bit [3:0] locked;
    bit [1:0] state;
    bit       link;
    realtime  start;
    realtime  gap_end;
    string    where = "lock loss in the release";

    // LOCK_COUNT 10 keeps the long search of lane 1 clear of a chance lock
    write_register(ADDR_CTRL, 0);
    write_register(ADDR_LOCK, 10);
    lock_setting = 10;
    write_register(ADDR_CTRL, 1);
    source.marker_phase = 0;
    resume();
    random_delays(delays, 0, -1);
    stop_in_sleep(0);
    wake_link(delays);
    first = source.first_group;
    wait_locked(4'b1110, 22, where);

    // Header errors on lane 1 from the block after its marker to block 80
    stale      = first + 28;
    last_error = first + 80;
    source.ensure_group(last_error);
    if (!stream.marker_group[stale] || stream.arrival[4 * stale + 1] != -1
        || serializer[1].next_group > stale + 1)
      fail($sformatf("%s: block %0d is no marker, or lane 1 was sent the block after it",
                     where, stale - first));
    for (int group = stale + 1; group <= last_error; group++) begin
      do
        header = 4'($urandom);
      while (valid_header(header));
      stream.blocks[4 * group + 1].header = header;
    end
    expect_low[CNT_HDR_ERR + 1]  += 4;
    expect_high[CNT_HDR_ERR + 1] += 4;
    interrupt_must[INT_HDR_ERR] = 1;

    // Loss of lock while lane 0 holds the release
    start = $realtime;
    do
      read_status(locked, state, link);
    while (locked[1] && $realtime - start < 30 * block_time());
    if (locked[1] || state != STATE_SEARCH)
      fail($sformatf("%s: LOCKED %b STATE %0d, expected lane 1 unlocked in SEARCH", where,
                     locked, state));

    // The end of the release starts a new flush, which clears every lock.
    start_lane_clock(0, wake_time);
    start = $realtime;
    do
      read_status(locked, state, link);
    while (locked[3:2] != 0 && $realtime - start < 8 * block_time());
    if (locked[3:2] != 0)
      fail($sformatf("%s: LOCKED %b 8 blocks after the release ended, expected a new flush",
                     where, locked));
    expect_waiting(36, 1, where);
    while (stream.arrival[4 * last_error + 1] < 0)
      @(posedge core_clk);
    gap_end = stream.arrival[4 * last_error + 1];

    // Alignment on markers after the gap, and no realignment
    downs = link_downs;
    fork
      wait_link_blocks(30, where);
      expect_start_after(gap_end, 40, where);
    join
    wait_groups(30);
    if (link_downs != downs || !sb_link_up)
      fail($sformatf("%s: alignment lost %0d times after lane 1 locked again", where,
                     link_downs - downs));
    expect_register(ADDR_COUNTERS + 4 * CNT_MARKER_ERR, expect_low[CNT_MARKER_ERR]);
    expect_no_overflow(where);
    sleep_link();

    write_register(ADDR_CTRL, 0);
    write_register(ADDR_LOCK, 6);
    lock_setting = 6;
    write_register(ADDR_CTRL, 1);
    source.marker_phase = -1;
  endtask

  // Lane 0 last to lock, with its start block not yet arrived at the load
  task automatic case_read_ahead(input int skew);
    int delays [4];
    resume();
    random_delays(delays, skew, 0);
    bring_up(delays, 1);
    wait_groups(30);
    expect_no_overflow($sformatf("read ahead by %0d blocks", skew));
    sleep_link();
  endtask

  // Lane 1 stops while locked and keeps its lock and an old marker record.
  // The link waits for lane 1 with no beat, aligned on that record or not,
  // and recovers at the next sleep or at a reset of lane 1.
  task automatic case_stale_lock(input bit by_reset);
    int    delays [4];
    string where = by_reset ? "stale lock, lane reset" : "stale lock, sleep";
    resume();
    random_delays(delays, 0, -1);
    stop_in_sleep(0);
    wake_link(delays);
    wait_locked(4'b1110, 14, where);
    wait_blocks(8);
    stop_lane_clock(1);
    wait_blocks(18);
    start_lane_clock(0, wake_time);
    wait_locked(4'b0001, 16, where);

    // The stopped lane's record lies too many markers back, so the
    // alignment is refused once and counted as a marker error.
    expect_low[CNT_MARKER_ERR]++;
    expect_high[CNT_MARKER_ERR]++;
    interrupt_must[INT_MARKER_ERR] = 1;
    expect_waiting(40, 0, where);

    if (by_reset) begin
      lane_rst_n[1] = 0;
      start_lane_clock(1, stopped_at[1]);
      restart_searches();
      wait_lane(1, 20);
      drive_lane_reset(1, 1);
      expect_start_after($realtime, 50, where);
      wait_groups(30);
      sleep_link();
    end else begin
      stop_requested = 1;
      ctl_slot();
      sb_wake = 0;
      wait_blocks(20);
      start_lane_clock(1, stopped_at[1]);
      sleep_link();
      resume();
      random_delays(delays, 2, 1);
      bring_up(delays, 1);
      wait_groups(30);
      sleep_link();
    end
  endtask

  task automatic test_murphi_cases();
    int delays [4];

    watchdog_ns = 80000.0;
    start_of_run();

    // Counterexamples of the message model
    case_stale_lock(0);
    case_stale_lock(1);
    case_release_overflow();
    case_reset_in_release();
    case_release_lock_loss();
    case_read_ahead(3);
    case_read_ahead(7);
    check_counters("model counterexamples");

    // Realignment on sparse markers gives the largest pointer loads.
    source.dense_on_loss    = 0;
    source.training_percent = 0;
    for (int round = 0; round < 2; round++) begin
      random_delays(delays, round == 0 ? 0 : 8, round == 0 ? -1 : 1);
      resume();
      bring_up(delays, 1);
      wait_sparse(40);
      inject_header_errors(round, 4);
      expect_link_drop(1000.0);
      wait_link_up(12000.0);
      wait_groups(40);
      sleep_link();
    end

    // Marker records copied at every phase of the lane clocks
    source.dense_on_loss = 1;
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 4; n++)
        delays[n] = 40 + $urandom_range(0, 131) + (round % 3) * 132;
      resume();
      bring_up(delays, 1);
      wait_groups(16);
      sleep_link();
    end
    check_counters("murphi_cases");
  endtask

  // --------------------------------------------------------------------------
  // Realignment between sparse markers
  // --------------------------------------------------------------------------

  // Latest arrival of a group's four blocks, or -1 while one is missing
  function automatic realtime group_last_arrival(int group);
    realtime latest = -1;
    for (int n = 0; n < 4; n++) begin
      if (stream.arrival[4 * group + n] < 0)
        return -1;
      if (stream.arrival[4 * group + n] > latest)
        latest = stream.arrival[4 * group + n];
    end
    return latest;
  endfunction

  // A marker group with no other marker in the 255 groups before it
  function automatic bit sparse_marker(int group);
    if (!stream.marker_group[group])
      return 0;
    for (int earlier = group - 255; earlier < group; earlier++)
      if (earlier >= 0 && stream.marker_group[earlier])
        return 0;
    return 1;
  endfunction

  // Lane 1 loses its lock 120 groups ahead of sparse marker group m, with
  // lane 0 about five blocks ahead of the other lanes. Lane 0's block of m
  // carries header 4'h5 and is written as data, so lanes 1 to 3 record m and
  // lane 0 records only m + 256. Trimming has discarded the blocks of m long
  // before then, so every lane must align on m + 256.
  task automatic test_marker_stale();
    int        delays [4];
    int        built = 0;
    int        marker = -1;
    int        next;
    int        downs;
    int        ups;
    bit [3:0]  header;
    bit [31:0] value;
    string     where = "marker_stale";

    watchdog_ns = 40000.0;
    start_of_run();
    source.dense_on_loss = 0;
    lead_delays(delays, 5, 0);
    bring_up(delays, 1);
    wait_groups(20);

    // Marker groups m and m + 256, ahead of every block already built
    for (int n = 0; n < 4; n++)
      if (serializer[n].next_group > built)
        built = serializer[n].next_group;
    for (int group = built + 160; marker < 0; group++) begin
      source.ensure_group(group);
      if (sparse_marker(group))
        marker = group;
    end
    next = marker + 256;
    source.ensure_group(next);
    if (!stream.marker_group[next] || !sparse_marker(next))
      fail($sformatf("%s: group %0d is no sparse marker 256 groups after group %0d", where, next,
                     marker));

    // Four header errors on lane 1, and lane 0's copy of m taken as data
    for (int n = 0; n < 4; n++)
      if (serializer[n].next_group > marker - 120)
        fail($sformatf("%s: lane %0d was sent group %0d before its headers were set", where, n,
                       marker - 120));
    for (int group = marker - 120; group < marker - 116; group++) begin
      do
        header = 4'($urandom);
      while (valid_header(header));
      stream.blocks[4 * group + 1].header = header;
    end
    stream.blocks[4 * marker].header = 4'h5;
    expect_low[CNT_HDR_ERR + 1]  += 4;
    expect_high[CNT_HDR_ERR + 1] += 4;
    expect_low[CNT_HDR_ERR]      += 1;
    expect_high[CNT_HDR_ERR]     += 1;
    interrupt_must[INT_HDR_ERR] = 1;

    // Loss of lock on lane 1
    downs = link_downs;
    while (stream.arrival[4 * (marker - 117) + 1] < 0)
      @(posedge core_clk);
    expect_link_drop(1000.0);
    wait_core(50);
    ups           = link_ups;
    watched_beat  = beats_seen;
    watched_index = -1;

    // No alignment before every lane holds its copy of m + 256
    while (link_ups == ups && group_last_arrival(next) < 0)
      @(posedge core_clk);
    if (link_ups != ups)
      fail($sformatf("%s: link aligned at %0.3f ns, before every lane received marker group %0d (m + 256)",
                     where, link_up_time, next));
    else
      wait_link_blocks(20, where);

    // First beat from the groups after m + 256, and no second loss
    while (watched_index < 0 && sb_link_up)
      @(posedge core_clk);
    if (watched_index >= 0 && watched_index / 4 <= next)
      fail($sformatf("%s: first beat after the realignment from block %0d, not after marker group %0d",
                     where, watched_index, next));
    watched_beat = -1;
    wait_groups(40);
    if (link_downs != downs + 1 || !sb_link_up)
      fail($sformatf("%s: alignment lost %0d times from lane 1's loss of lock, expected once", where,
                     link_downs - downs));
    read_register(ADDR_COUNTERS + 4 * CNT_MARKER_ERR, value);
    if (value != 0)
      fail($sformatf("%s: CNT_MARKER_ERR reads %0d after the realignment", where, value));
    quiesce();
    check_counters(where);
  endtask

  // --------------------------------------------------------------------------
  // Clears answered at a control reset's assertion
  // --------------------------------------------------------------------------

  // The write is accepted at edge A, the first ctl_clk edge that samples
  // ctl_rst_n low. The reset is asserted at A + 1, where the response is
  // launched, and acts at A + 2, where the master takes the response.
  task automatic write_at_ctl_reset(input bit [11:0] address, input bit [31:0] value,
                                    input string where);
    logic [1:0] response;
    realtime    fall;

    ctl_slot();
    fork
      axi.write(address, value, response);
      begin
        ctl_slot();
        ctl_rst_n      = 0;
        fall           = $realtime;
        ctl_in_reset   = 1;
        ctl_reset_edge = $realtime;
        stop_requested = 1;
        take_ctl_reset(fall);
      end
    join
    if (response != OKAY || axi.write_done_time > ctl_edge_after(fall, 1) + 0.01
        || axi.write_done_time < ctl_edge_after(fall, 1) - 0.01
        || $realtime > ctl_edge_after(fall, 3) + drive_delay + 0.01)
      fail($sformatf("%s: write accepted at %0.3f ns and answered %0d by %0.3f ns, not at the reset's assertion (ctl_rst_n fell at %0.3f ns)",
                     where, axi.write_done_time, response, $realtime, fall));

    wait_ctl(13);
    #(drive_delay);
    ctl_rst_n = 1;
    judge_ctl_reset(where);
    wait_ctl(3);
    ctl_in_reset = 0;
  endtask

  task automatic test_clear_at_reset();
    int        delays [4];
    bit [31:0] value;

    watchdog_ns = 30000.0;
    start_of_run();
    source.sdp_other_percent = 100;
    random_delays(delays, 2, -1);
    bring_up(delays, 1);
    wait_groups(60);
    sleep_link();
    check_counters("clear_at_reset, before the clears");

    // Counter clear
    read_register(ADDR_COUNTERS + 4 * CNT_SDP_OTHER, value);
    if (value == 0)
      fail("clear_at_reset: no other SDP counted, so the clear shows nothing");
    write_at_ctl_reset(ADDR_CNT_CLEAR, 1 << CNT_SDP_OTHER, "counter clear at the control reset");
    board.counters_cleared(1 << CNT_SDP_OTHER);
    expect_low[CNT_SDP_OTHER]  = 0;
    expect_high[CNT_SDP_OTHER] = 0;
    read_register(ADDR_COUNTERS + 4 * CNT_SDP_OTHER, value);
    if (value != 0)
      fail($sformatf("clear_at_reset: CNT_SDP_OTHER reads %0d after a clear answered OKAY at the control reset's assertion",
                     value));
    check_counters("counter clear at the control reset");

    // INT_STATUS write
    read_register(ADDR_INT_STATUS, value);
    if (value[7:0] == 0)
      fail("clear_at_reset: INT_STATUS reads 0, so the write of 1s shows nothing");
    write_at_ctl_reset(ADDR_INT_STATUS, 32'hFF, "INT_STATUS write at the control reset");
    board.interrupts_cleared();
    interrupt_must = 0;
    interrupt_may  = 0;
    read_register(ADDR_INT_STATUS, value);
    if (value != 0)
      fail($sformatf("clear_at_reset: INT_STATUS reads %h after a write of FF answered OKAY at the control reset's assertion",
                     value));
    check_counters("INT_STATUS write at the control reset");

    resume();
    relink(2);
    wait_groups(20);
    quiesce();
    check_counters("clear_at_reset");
  endtask

  // --------------------------------------------------------------------------
  // Sleep behind a lane stopped in flush
  // --------------------------------------------------------------------------

  // Lanes 0 to 2 lock in SLEEP and run on for 1.5 us while the request
  // waits for lane 3's acknowledgment. None of their writes may be dropped.
  task automatic expect_sleep_trimmed(input string where);
    bit [3:0]  locked;
    bit [1:0]  state;
    bit        link;
    bit [31:0] value;
    realtime   start;

    wait_locked(4'b0111, 20, where);
    start = $realtime;
    while ($realtime - start < 1500.0) begin
      read_status(locked, state, link);
      if (state != STATE_SLEEP || link)
        fail($sformatf("%s: STATE %0d, LINK_UP %0d while the link sleeps", where, state, link));
      wait_blocks(4);
    end
    for (int n = 0; n < 4; n++) begin
      read_register(ADDR_COUNTERS + 4 * (CNT_OVERFLOW + n), value);
      if (value != 0)
        fail($sformatf("%s: CNT_OVERFLOW%0d reads %0d while the link sleeps", where, n, value));
    end
    read_register(ADDR_INT_STATUS, value);
    if (value[INT_OVERFLOW])
      fail($sformatf("%s: INT_STATUS.OVERFLOW set while the link sleeps", where));
  endtask

  // Round 0 stops lane 3 in SLEEP ahead of the wake, round 1 as soon as
  // STATUS reads SLEEP after it. sb_wake falls two ctl_clk cycles after it
  // rose, once the read side is cleared and the request is low.
  task automatic test_sleep_lane_stopped();
    int       delays [4];
    bit [3:0] locked;
    bit [1:0] state;
    bit       link;
    realtime  start;
    string    where;

    watchdog_ns = 30000.0;
    start_of_run();
    for (int round = 0; round < 2; round++) begin
      where = $sformatf("sleep_lane_stopped, round %0d", round);
      resume();
      random_delays(delays, 0, -1);
      if (round == 0)
        stop_in_sleep(3);
      wake_link(delays);
      wait_ctl(1);
      #(drive_delay);
      stop_requested = 1;
      sb_wake = 0;
      if (round == 1) begin
        start = $realtime;
        do
          read_status(locked, state, link);
        while (state != STATE_SLEEP && $realtime - start < 100.0);
        stop_lane_clock(3);
      end
      expect_sleep_trimmed(where);

      // Lane 3 lowers its acknowledgment, and the request flushes every lane.
      start_lane_clock(3, round == 0 ? wake_time : stopped_at[3]);
      start = $realtime;
      do
        read_status(locked, state, link);
      while (locked != 0 && $realtime - start < 10 * block_time());
      if (locked != 0)
        fail($sformatf("%s: LOCKED %b after lane 3 ran again, expected every lane in flush", where,
                       locked));
      source.sleep();
    end

    resume();
    random_delays(delays, 2, -1);
    bring_up(delays, 1);
    wait_groups(30);
    sleep_link();
    check_counters("sleep_lane_stopped");
  endtask

  // --------------------------------------------------------------------------
  // Lane clocks started after the core reset
  // --------------------------------------------------------------------------

  // Lane counters and INT_STATUS, which no event has reached, read 0 with
  // no unknown bit
  task automatic expect_no_lane_events(input string where);
    string       names [3] = '{"CNT_HDR_ERR", "CNT_OVERFLOW", "CNT_TRK_BUSY"};
    logic [31:0] data;
    logic [1:0]  response;
    for (int k = 0; k < 12; k++) begin
      axi.read(ADDR_COUNTERS + 4 * k, data, response);
      if ($isunknown(data) || data != 0)
        fail($sformatf("%s: %s%0d reads %h", where, names[k / 4], k % 4, data));
    end
    axi.read(ADDR_INT_STATUS, data, response);
    if ($isunknown(data) || data != 0)
      fail($sformatf("%s: INT_STATUS reads %h", where, data));
  endtask

  // Lane clock stopped two edges after the edge that samples the last word
  // of a block with a header error, so that the error is made at the first
  // edge after the clock starts again
  task automatic stop_before_header_error(input int lane);
    int previous = stream.corrupted[lane];
    int block;
    int a_edge;
    source.corrupt[lane] = 1;
    while (stream.corrupted[lane] == previous)
      @(posedge core_clk);
    block = stream.last_corrupted[lane];
    while (stream.arrival[block] < 0)
      @(negedge lane_clk[lane]);
    a_edge = arrival_edge(lane, block);
    while (lane_edges[lane] < a_edge + 2)
      @(negedge lane_clk[lane]);
    stop_lane_clock(lane);
  endtask

  // STATUS with every lane clock stopped since power-up and every lane reset
  // port held low, once the core and control resets have ended and the core
  // is configured and enabled: no lane is locked, whatever state the lanes
  // powered up in, in SLEEP and in SEARCH. No lane clock runs, so a test
  // after this one in a run's list still starts the lanes from power-up.
  task automatic test_unclocked_status();
    string       where = "unclocked_status";
    logic [31:0] data;
    logic [1:0]  response;

    watchdog_ns = 20000.0;
    build(0);
    lane_running = 0;

    fork
      wait_core(16);
      wait_ctl(16);
    join
    ctl_slot();
    core_rst_n = 1;
    ctl_rst_n  = 1;
    wait_ctl(3);
    core_in_reset = 0;
    ctl_in_reset  = 0;
    board.link_lost($realtime, 1);
    reset_expectations();
    keep_search_drops();
    monitors_on = 1;
    configure(14'd1920, 14'd1080);

    for (int k = 0; k < 4; k++) begin
      axi.read(ADDR_STATUS, data, response);
      if (response != OKAY || $isunknown(data) || data != 32'h0000_0000)
        fail($sformatf("%s: STATUS reads %h (response %0d) in SLEEP, read %0d, expected 00000000",
                       where, data, response, k));
      wait_core(40);
    end

    // A wake with no lane clock running leaves the link in SEARCH
    ctl_slot();
    sb_wake = 1;
    wait_core(200);
    for (int k = 0; k < 4; k++) begin
      axi.read(ADDR_STATUS, data, response);
      if (response != OKAY || $isunknown(data) || data != 32'h0000_0010)
        fail($sformatf("%s: STATUS reads %h (response %0d) in SEARCH, read %0d, expected 00000010",
                       where, data, response, k));
      wait_core(40);
    end
    ctl_slot();
    sb_wake = 0;
    wait_core(40);
    axi.read(ADDR_STATUS, data, response);
    if (response != OKAY || $isunknown(data) || data != 32'h0000_0000)
      fail($sformatf("%s: STATUS reads %h (response %0d) after the sleep, expected 00000000",
                     where, data, response));
    expect_no_lane_events(where);
  endtask

  // Every lane clock is stopped at power-up, with all six resets held. Once
  // the core and control resets have ended, the lanes start one after
  // another, each in reset from its first edge. A lane holds its power-up
  // state until its clock runs. A four-state run starts it unknown. The
  // two-state runs of design.json draw it with +verilator+rand+reset+2 from
  // the fixed seed 2, whatever seed the run has, because the outcome depends
  // on that state. Seed 2 starts lane 1's reset synchronizer with its first
  // stage clear, so the lane's reset drops for one edge after its first.
  //
  // A drawn state shows a core that ignores a lane's port only where it
  // leaves that lane's reset synchronizer clear, and the two-state start
  // holds the event registers of lanes 1 to 3 at 0 whatever the seed, so no
  // seed judges every lane. The second part therefore stops every lane, out
  // of reset, one edge before a header error reaches its toggle, holds the
  // lane ports low through a core reset and starts the clocks again. No
  // state is drawn there, and every lane is judged at every seed.
  task automatic test_lane_clock_late();
    int    delays [4];
    int    order [4] = '{1, 0, 2, 3};
    string where = "lane_clock_late";

    watchdog_ns = 20000.0;
    build(0);
    lane_running = 0;

    fork
      wait_core(16);
      wait_ctl(16);
    join
    ctl_slot();
    core_rst_n = 1;
    ctl_rst_n  = 1;
    wait_ctl(3);
    core_in_reset = 0;
    ctl_in_reset  = 0;
    board.link_lost($realtime, 1);
    reset_expectations();
    keep_search_drops();
    monitors_on = 1;
    configure(14'd1920, 14'd1080);
    expect_no_lane_events($sformatf("%s, every lane clock stopped", where));

    // Lanes from power-up
    foreach (order[k]) begin
      int n = order[k];
      start_lane_clock(n, $realtime);
      wait_lane(n, 16);
      expect_no_lane_events($sformatf("%s, lane %0d clock running before lane_rst_n%0d was released",
                                      where, n, n));
      drive_lane_reset(n, 1);
      wait_lane(n, 20);
      check_counters($sformatf("lane %0d reset released", n));
    end

    resume();
    random_delays(delays, 2, -1);
    bring_up(delays, 1);
    wait_groups(30);

    // Lanes stopped out of reset
    fork
      stop_before_header_error(0);
      stop_before_header_error(1);
      stop_before_header_error(2);
      stop_before_header_error(3);
    join
    drive_lane_resets(0);
    pulse_core_reset(16);
    expect_no_lane_events($sformatf("%s, every lane clock stopped after the core reset", where));
    for (int n = 0; n < 4; n++)
      start_lane_clock(n, stopped_at[n]);
    fork
      wait_lane(0, 16);
      wait_lane(1, 16);
      wait_lane(2, 16);
      wait_lane(3, 16);
    join
    expect_no_lane_events($sformatf("%s, lane clocks started again before the lane resets were released",
                                    where));
    drive_lane_resets(1);
    wait_link_up(8000.0);
    wait_groups(30);
    sleep_link();
    check_counters(where);
  endtask

  // --------------------------------------------------------------------------
  // Reset sweep
  // --------------------------------------------------------------------------

  // Resets 0 to 3 are the lane resets, then the core, the control domain and
  // all six together.
  localparam int RESET_CORE = 4;
  localparam int RESET_CTL  = 5;
  localparam int RESET_ALL  = 6;
  localparam int RESETS     = 7;

  localparam int TRANSFER_WRITE  = 0;
  localparam int TRANSFER_MARKER = 1;
  localparam int TRANSFER_EVENT  = 2;
  localparam int TRANSFER_FLUSH  = 3;
  localparam int TRANSFER_AXI    = 4;
  localparam int TRANSFER_OUTPUT = 5;
  localparam int TRANSFER_WAKE   = 6;
  localparam int TRANSFERS       = 7;

  // Ports of the reset record: the lanes, then the core and the control domain
  typedef struct {
    int      reset;
    realtime fall [6];
    realtime rise [6];
    int      lane_assert [4];
    int      lane_release [4];
    realtime core_release;
    realtime ctl_release;
    bit      link_up;
  } pulse_t;

  pulse_t  pulse;
  bit      sweep_stopping;
  int      sweep_trials;
  int      sweep_retries;
  bit      access_pending;
  bit [31:0] access_value;

  function automatic string reset_name(int reset);
    case (reset)
      RESET_CORE: return "core";
      RESET_CTL:  return "ctl";
      RESET_ALL:  return "all";
      default:    return $sformatf("lane%0d", reset);
    endcase
  endfunction

  function automatic string transfer_name(int transfer);
    case (transfer)
      TRANSFER_WRITE:  return "write";
      TRANSFER_MARKER: return "marker";
      TRANSFER_EVENT:  return "event";
      TRANSFER_FLUSH:  return "flush";
      TRANSFER_AXI:    return "axi";
      TRANSFER_OUTPUT: return "output";
      default:         return "wake";
    endcase
  endfunction

  // ==========================================================================
  // Edge times
  // ==========================================================================

  // Core edges lie 889 ps apart from the first one, and ctl_clk rises with
  // every second one, the first included. count 1 is the first edge after
  // the given time.
  function automatic realtime core_edge_after(realtime when, int count);
    int last = int'($floor((when - core_first_edge) / core_period + 1.0e-6));
    return core_first_edge + (last + count) * core_period;
  endfunction

  function automatic realtime ctl_edge_after(realtime when, int count);
    int last = int'($floor((when - core_first_edge) / core_period + 1.0e-6));
    int next = last + 1 + ((last + 1) % 2 != 0 ? 1 : 0);
    return core_first_edge + (next + 2 * (count - 1)) * core_period;
  endfunction

  function automatic realtime lane_edge_time(int lane, int count);
    return lane_edge_times[lane][count % 1024];
  endfunction

  function automatic realtime picoseconds(real value);
    return real'(longint'(value * 1000.0)) / 1000.0;
  endfunction

  // The lane clock generator takes the period at each rising edge.
  function automatic realtime lane_step(realtime rising);
    real period = lane_period_at(rising);
    return picoseconds(period / 2.0) + picoseconds(period - period / 2.0);
  endfunction

  function automatic realtime lane_edge_predicted(int lane, int count);
    int      seen   = lane_edges[lane];
    realtime rising = lane_edge_time(lane, seen);
    if (count <= seen)
      return lane_edge_time(lane, count);
    for (int k = seen; k < count; k++)
      rising = rising + lane_step(rising);
    return rising;
  endfunction

  // Number of the first lane edge after a time, predicted past the last one
  function automatic int lane_edge_after(int lane, realtime when);
    int      count  = lane_edges[lane];
    realtime rising = lane_edge_time(lane, count);
    if (rising <= when) begin
      while (rising <= when) begin
        rising = rising + lane_step(rising);
        count++;
      end
      return count;
    end
    while (count > lane_edges[lane] - 1000 && lane_edge_time(lane, count - 1) > when)
      count--;
    return count;
  endfunction

  task automatic wait_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // ==========================================================================
  // Resets at their minimum length
  // ==========================================================================

  // Core reset from one core slot to another
  task automatic sweep_core_pulse(input realtime fall, input realtime rise, input bit alone);
    wait_until(fall);
    core_rst_n      = 0;
    core_in_reset   = 1;
    core_reset_edge = $realtime;
    stop_requested  = 1;
    pulse.fall[RESET_CORE] = $realtime;
    restart_searches();
    wait_until(rise);
    core_rst_n = 1;
    pulse.rise[RESET_CORE] = $realtime;
    pulse.core_release     = core_edge_after($realtime, 2);
    wait_core(3);
    core_in_reset = 0;
    if (alone && !sweep_stopping)
      stop_requested = 0;
    board.link_lost($realtime, 1);
    reset_expectations();
    keep_search_drops();
  endtask

  // The control reset keeps the counters and INT_STATUS. It clears PANEL,
  // which the core takes at the reset's action.
  task automatic sweep_ctl_pulse(input realtime fall, input realtime rise);
    wait_until(fall);
    ctl_rst_n      = 0;
    ctl_in_reset   = 1;
    ctl_reset_edge = $realtime;
    stop_requested = 1;
    pulse.link_up         = sb_link_up;
    pulse.fall[RESET_CTL] = $realtime;
    take_ctl_reset($realtime);
    wait_until(rise);
    ctl_rst_n = 1;
    judge_ctl_reset("control reset");
    pulse.rise[RESET_CTL] = $realtime;
    pulse.ctl_release     = ctl_edge_after($realtime, 2);
    wait_ctl(2);
    ctl_in_reset = 0;
  endtask

  // Lane reset from a falling lane edge to the one 16 cycles later. The lane
  // samples it at the next rising edges, so it is asserted at the second one
  // and released at the 18th.
  task automatic sweep_lane_pulse(input int lane, input int release_edge);
    int after = release_edge - 18;
    if (lane_edges[lane] >= after) begin
      fail($sformatf("lane %0d reset planned at edge %0d, after edge %0d", lane, release_edge,
                     lane_edges[lane]));
      after = lane_edges[lane] + 1;
    end
    do
      @(negedge lane_clk[lane]);
    while (lane_edges[lane] < after);
    lane_rst_n[lane] = 0;
    pulse.link_up           = sb_link_up;
    pulse.fall[lane]        = $realtime;
    pulse.lane_assert[lane] = after + 2;
    restart_searches();
    while (lane_edges[lane] < after + 16)
      @(negedge lane_clk[lane]);
    lane_rst_n[lane] = 1;
    pulse.rise[lane]         = $realtime;
    pulse.lane_release[lane] = after + 18;
  endtask

  // A lane reset of all six, driven by time
  task automatic sweep_lane_by_time(input int lane, input realtime fall, input realtime rise);
    wait_until(fall);
    lane_rst_n[lane] = 0;
    pulse.fall[lane] = $realtime;
    restart_searches();
    wait_until(rise);
    lane_rst_n[lane] = 1;
    pulse.rise[lane] = $realtime;
  endtask

  // The reset released at rise, or for a lane reset at its release edge. All
  // six are released at one time, each after its own minimum length, the
  // lanes after 16 or 17 edges.
  task automatic sweep_reset_pulse(input int reset, input realtime rise, input int release_edge);
    pulse.reset = reset;
    case (reset)
      RESET_CORE:
        sweep_core_pulse(rise - 16 * core_period, rise, 1);
      RESET_CTL:
        sweep_ctl_pulse(rise - 16 * ctl_period, rise);
      RESET_ALL: begin
        realtime lane_fall = rise - 17.0 * lane_period * (1.0 + SPREAD);
        fork
          sweep_core_pulse(rise - 16 * core_period, rise, 0);
          sweep_ctl_pulse(rise - 16 * ctl_period, rise);
          sweep_lane_by_time(0, lane_fall, rise);
          sweep_lane_by_time(1, lane_fall, rise);
          sweep_lane_by_time(2, lane_fall, rise);
          sweep_lane_by_time(3, lane_fall, rise);
        join
        for (int n = 0; n < 4; n++) begin
          pulse.lane_assert[n]  = lane_edge_after(n, pulse.fall[n]) + 1;
          pulse.lane_release[n] = lane_edge_after(n, pulse.rise[n]) + 1;
        end
      end
      default:
        sweep_lane_pulse(reset, release_edge);
    endcase
  endtask

  // An access in the first ctl cycle after the reset ends. For the control
  // domain it is offered from the release on and must be taken at the
  // earliest edge, as in read_after_ctl_reset. A core reset leaves INT_STATUS
  // at 0, and a lane's counter is compared once its events are judged.
  task automatic sweep_access(input int reset, input string where);
    logic [31:0] data;
    logic [1:0]  response;
    realtime     taken;
    realtime     rise;
    case (reset)
      RESET_CTL, RESET_ALL: begin
        wait (ctl_rst_n === 1'b0);
        wait (ctl_rst_n === 1'b1);
        rise = $realtime;
        axi.read_when_ready(reset == RESET_CTL ? ADDR_ID : ADDR_INT_STATUS, data, response, taken);
        ctl_in_reset = 0;
        if (response != OKAY || data != (reset == RESET_CTL ? ID_VALUE : 0))
          fail($sformatf("%s: first read after the reset returned %h, response %0d", where, data,
                         response));
        if (taken < rise + 1.5 * ctl_period || taken > rise + 4.5 * ctl_period)
          fail($sformatf("%s: first read after the reset taken %0.1f ctl cycles after the release",
                         where, (taken - rise) / ctl_period));
      end
      RESET_CORE: begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        wait_until(core_edge_after($realtime, 2) - 0.5 * core_period);
        read_register(ADDR_INT_STATUS, data);
        if (data != 0)
          fail($sformatf("%s: INT_STATUS reads %h in the first ctl cycle after the core reset",
                         where, data));
      end
      default: begin
        wait (lane_rst_n[reset] === 1'b0);
        wait (lane_rst_n[reset] === 1'b1);
        wait_until(lane_edge_predicted(reset, pulse.lane_release[reset]) + 0.01);
        read_register(ADDR_COUNTERS + 4 * (CNT_HDR_ERR + reset), data);
        access_value   = data;
        access_pending = 1;
      end
    endcase
  endtask

  // ==========================================================================
  // Counting of a header error around a reset
  // ==========================================================================

  // A header error in the block whose last word the lane samples at edge A
  // is made at a lane edge from A + 2 to A + 4: the flags are decoded in L3
  // and the block is written in L4, with a spare stage after it
  // (specification, section 8.1), and no document gives the edge. It is
  // counted at the third core edge after its own edge (section 5.5). A lane
  // reset stops the lane at its assertion edge R: an event made before R is
  // counted, one at R or later is lost. A core reset raises the flush request
  // as it takes effect, two to three core cycles after the port falls, and
  // the lane enters flush at the second edge that samples it. Which of the
  // events made around that edge survive is not stated, so all of them may
  // go either way. An event counted before the release edge of a core reset,
  // or in its two settle cycles, is lost. A control reset sends the link to
  // SLEEP, which raises the request, but no document bounds the time from
  // ENABLE reading 0 to SLEEP, so every event from the earliest such flush
  // on may go either way.
  // Bit 0 is set when the event may be lost, bit 1 when it may be counted.
  function automatic bit [1:0] event_outcomes(int reset, int lane, int a_edge);
    bit [1:0] outcomes = 0;
    for (int made_at = a_edge + 2; made_at <= a_edge + 4; made_at++) begin
      realtime when     = lane_edge_time(lane, made_at);
      bit      can_make = 1;
      bit      can_lose = 0;
      bit      counted  = 1;

      if (reset == lane || reset == RESET_ALL) begin
        if (made_at >= pulse.lane_assert[lane]) begin
          can_make = 0;
          can_lose = 1;
        end
      end
      if (reset == RESET_CORE || reset == RESET_ALL) begin
        realtime request_early = core_edge_after(pulse.fall[RESET_CORE], 2);
        realtime request_late  = core_edge_after(pulse.fall[RESET_CORE], 3);
        int      flush_early   = lane_edge_after(lane, request_early) + 1;
        int      flush_late    = lane_edge_after(lane, request_late) + 1;
        if (made_at >= flush_early)
          can_lose = 1;
        if (made_at > flush_late)
          can_make = 0;
        counted = core_edge_after(when, 3) > pulse.core_release + 2.5 * core_period;
      end
      if (reset == RESET_CTL || reset == RESET_ALL) begin
        realtime request_early = ctl_edge_after(pulse.fall[RESET_CTL], 2);
        if (made_at >= lane_edge_after(lane, request_early) + 1)
          can_lose = 1;
      end
      if (can_make)
        outcomes |= counted ? 2'b10 : 2'b01;
      if (can_lose)
        outcomes |= 2'b01;
    end
    return outcomes;
  endfunction

  // ==========================================================================
  // Anchors
  // ==========================================================================

  // Lane edge of the word that completed a block, from the records
  function automatic int arrival_edge(int lane, int block);
    realtime when = stream.arrival[block];
    for (int count = lane_edges[lane]; count > lane_edges[lane] - 1000 && count > 0; count--)
      if (lane_edge_time(lane, count) == when)
        return count;
    return -1;
  endfunction

  // A block of the lane at or after a group, not yet built into bits: a
  // marker for the marker transfer, any other block otherwise. An event
  // transfer gives it a header error.
  function automatic int pick_block(int lane, int group, int transfer);
    if (transfer == TRANSFER_MARKER && source.dense_left == 0) begin
      source.dense_left   = 128;
      source.since_marker = 3;
    end
    source.ensure_group(group + 12);
    while (stream.marker_group[group] != (transfer == TRANSFER_MARKER)) begin
      group++;
      source.ensure_group(group + 12);
    end
    if (transfer == TRANSFER_EVENT) begin
      bit [3:0] header;
      do
        header = 4'($urandom);
      while (valid_header(header));
      stream.blocks[4 * group + lane].header = header;
      stream.corrupted[lane]++;
      stream.last_corrupted[lane] = 4 * group + lane;
    end
    return 4 * group + lane;
  endfunction

  // Wake with the anchor block planned before the lanes' bits are built.
  // Block 15 of the stream comes after every lane's search bound, so the
  // lane is locked when it arrives, and near the alignment.
  task automatic sweep_wake(input int delays [4], input int lane, input int transfer,
                            output int block);
    int group;
    stop_requested = 0;
    ctl_slot();
    source.wake();
    group = stream.groups();
    for (int index = 0; index < 4 * group; index++)
      if (stream.arrival[index] == -1)
        stream.arrival[index] = -2;
    block = pick_block(lane, group + 15, transfer);
    for (int n = 0; n < 4; n++) begin
      lane_delay_bits[n] = delays[n];
      check_search_cut(n, "a wake");
      serializer[n].start(group, delays[n], lock_setting < 2 ? 2 : lock_setting,
                          lock_blocks(lock_setting) + 4);
      expect_search_drops(n);
    end
    sb_wake = 1;
    @(posedge ctl_clk);
    wake_time = $realtime;
  endtask

  // ==========================================================================
  // Offsets
  // ==========================================================================

  // Release offsets, in cycles of the reset's own clock: core cycles for the
  // core and for all six resets, ctl cycles for the control reset and lane
  // cycles of the reset lane.
  //
  // Lane to core (a FIFO write with its Gray pointer, a marker record, a
  // header error): counted from the lane edge A that samples the block's last
  // word. The transfer leaves the lane at edge A + 2 to A + 4 (6.7 to 13.3
  // core cycles) and crosses a two-stage synchronizer and a register, so the
  // core takes it three core edges later, 20.3 core cycles after A at the
  // latest. The core and all-reset offsets run from core edge 5 to 21 after
  // A, the control offsets from ctl edge 3 to 11. A lane reset is released
  // 16 lane cycles after its assertion, so its offsets run over the transfer
  // (release edge A - 1 to A + 6) and again with the assertion over it
  // (release A + 16 to A + 22, assertion A to A + 6).
  //
  // Flush handshake: counted from the ctl edge that samples sb_wake, falling
  // in the stream (phases 1 and 2) and rising after a sleep (phases 3 and 4).
  // The core answers within two core cycles, the lanes see the request
  // through two stages (up to 10 core cycles), acknowledge at the next lane
  // edge (3.3) and the core sees that through two stages (3), about 18 core
  // cycles with the register. Offsets run over 24 core cycles, 12 ctl cycles
  // and 8 lane cycles.
  //
  // AXI access: counted from the ctl edge that first samples its valid. A
  // read or a write ends within four ctl cycles, so offsets run from 3 core
  // cycles ahead to 10 after (core), 2 ctl cycles ahead to 5 after (control,
  // where an access offered in reset waits for it to end) and 1 lane cycle
  // ahead to 3 after.
  //
  // Output: counted from the core edge that first samples pix_ready low,
  // held low for two cycles, and the output register's next two edges.
  function automatic void sweep_offsets(int reset, int transfer, ref int offsets [$]);
    offsets.delete();
    case (transfer)
      TRANSFER_WRITE, TRANSFER_MARKER, TRANSFER_EVENT: begin
        if (reset < 4) begin
          for (int k = -1; k <= 6; k++)
            offsets.push_back(k);
          for (int k = 16; k <= 22; k++)
            offsets.push_back(k);
        end else if (reset == RESET_CTL) begin
          for (int k = 3; k <= 11; k++)
            offsets.push_back(k);
        end else begin
          for (int k = 5; k <= 21; k++)
            offsets.push_back(k);
        end
      end
      TRANSFER_FLUSH:
        for (int k = 0; k <= (reset < 4 ? 8 : reset == RESET_CTL ? 12 : 24); k++)
          offsets.push_back(k);
      TRANSFER_AXI:
        for (int k = (reset < 4 ? -1 : reset == RESET_CTL ? -2 : -3);
             k <= (reset < 4 ? 3 : reset == RESET_CTL ? 5 : 10); k++)
          offsets.push_back(k);
      TRANSFER_OUTPUT:
        for (int k = (reset < 4 ? -1 : -2); k <= (reset < 4 ? 2 : reset == RESET_CTL ? 3 : 6); k++)
          offsets.push_back(k);
      default:
        for (int k = 0; k < 8; k++)
          offsets.push_back(k);
    endcase
  endfunction

  // ==========================================================================
  // One trial
  // ==========================================================================

  // Release time, or release edge for a lane reset, at an offset from a
  // lane edge A or from a clock edge that the bench's own action is sampled at
  task automatic place_release(input int reset, input int offset, input bit from_lane,
                               input int lane, input int a_edge, input realtime anchor,
                               output realtime rise, output int release_edge);
    realtime release_time;
    rise         = 0;
    release_edge = -1;
    if (reset < 4) begin
      release_edge = (from_lane ? a_edge : lane_edge_after(reset, anchor)) + offset;
      return;
    end
    if (reset == RESET_CTL) begin
      release_time = from_lane ? ctl_edge_after(anchor, offset)
                               : ctl_edge_after(anchor - 0.5 * core_period, 1) + offset * ctl_period;
      rise = release_time - 2 * ctl_period + drive_delay;
    end else begin
      release_time = from_lane ? core_edge_after(anchor, offset) : anchor + offset * core_period;
      rise = release_time - 2 * core_period + drive_delay;
    end
  endtask

  function automatic int measured_offset(int reset, bit from_lane, int lane, int a_edge,
                                         realtime anchor);
    if (reset < 4)
      return pulse.lane_release[reset] - (from_lane ? a_edge : lane_edge_after(reset, anchor));
    if (reset == RESET_CTL) begin
      realtime first = from_lane ? ctl_edge_after(anchor, 1)
                                 : ctl_edge_after(anchor - 0.5 * core_period, 1);
      return int'((pulse.ctl_release - first) / ctl_period) + (from_lane ? 1 : 0);
    end
    if (from_lane)
      return int'((pulse.core_release - core_edge_after(anchor, 1)) / core_period) + 1;
    return int'((pulse.core_release - anchor) / core_period);
  endfunction

  // The bench's own action for a transfer, sampled at the anchor edge
  task automatic anchor_action(input int transfer, input bit align, input realtime anchor,
                               input int offset, input int delays [4], input string where);
    case (transfer)
      TRANSFER_FLUSH: begin
        wait_until(anchor - ctl_period + drive_delay);
        if (align) begin
          stop_requested = 0;
          start_stream(delays);
          sb_wake   = 1;
          wake_time = anchor;
        end else begin
          stop_requested = 1;
          sweep_stopping = 1;
          sb_wake        = 0;
        end
      end
      TRANSFER_AXI: begin
        logic [31:0] data;
        logic [1:0]  response;
        wait_until(anchor - 1.5 * ctl_period);
        if (offset % 2 == 0) begin
          axi.read(ADDR_COUNTERS + 4 * CNT_HDR_ERR, data, response);
          if (response != OKAY)
            fail($sformatf("%s: counter read answered %0d", where, response));
          if (data[15:0] < expect_low[CNT_HDR_ERR] || data[15:0] > expect_high[CNT_HDR_ERR])
            fail($sformatf("%s: counter 0 reads %0d, expected %0d to %0d", where, data[15:0],
                           expect_low[CNT_HDR_ERR], expect_high[CNT_HDR_ERR]));
        end else begin
          axi.write(ADDR_INT_ENABLE, 32'h7F, response);
          if (response != OKAY)
            fail($sformatf("%s: INT_ENABLE write answered %0d", where, response));
        end
      end
      TRANSFER_OUTPUT: begin
        wait_until(anchor - core_period + drive_delay);
        pix_ready = 0;
        wait_until(anchor + core_period + drive_delay);
        pix_ready = 1;
      end
      default: ;
    endcase
  endtask

  // One reset released at a planned offset from one transfer, in the stream
  // or in the alignment after a wake, then every check. Returns the offset
  // measured from the edges.
  task automatic sweep_trial(input int reset, input int transfer, input bit align,
                             input int offset, output int measured);
    int       lane      = reset < 4 ? reset : sweep_trials % 4;
    bit       from_lane = transfer <= TRANSFER_EVENT;
    int       block     = -1;
    int       a_edge    = -1;
    int       delays [4];
    int       release_edge;
    realtime  anchor;
    realtime  rise;
    bit [1:0] outcomes;
    int       beats_before;
    string    where = $sformatf("%s reset, %s, %s, offset %0d", reset_name(reset),
                                transfer_name(transfer), align ? "alignment" : "stream", offset);

    sweep_trials++;
    resume();
    access_pending = 0;
    sweep_stopping = 0;
    for (int n = 0; n < 6; n++) begin
      pulse.fall[n] = -1;
      pulse.rise[n] = -1;
    end
    random_delays(delays, $urandom_range(0, 3), $urandom_range(0, 3));
    if (verbose)
      $display("%0.3f ns: trial %0d: %s, %0d model choices", $realtime, sweep_trials, where,
               board.candidates.size());

    // Anchor
    if (from_lane) begin
      if (align)
        sweep_wake(delays, lane, transfer, block);
      else
        block = pick_block(lane, serializer[lane].next_group + 8, transfer);
      @(posedge lane_clk[lane]);
      #(drive_delay);
      a_edge = lane_edges[lane] + 1 + serializer[lane].words_to_end(block);
      anchor = lane_edge_predicted(lane, a_edge);
    end else if (transfer == TRANSFER_WAKE) begin
      wake_link(delays);
      wait_lane(0, $urandom_range(0, 60));
      core_slot();
      anchor = $realtime;
    end else begin
      if (align && transfer != TRANSFER_FLUSH)
        wake_link(delays);
      anchor = transfer == TRANSFER_OUTPUT ? core_edge_after($realtime + 100 * core_period, 1)
                                           : ctl_edge_after($realtime + 100 * core_period, 1);
    end

    // Reset and action
    if (transfer == TRANSFER_WAKE) begin
      release_edge = lane_edges[lane] + 19;
      rise = anchor + (reset == RESET_CTL ? 16 * ctl_period
                       : reset == RESET_ALL ? 20.0 * lane_period : 16 * core_period);
      if (reset == RESET_ALL)
        rise = core_edge_after(rise, 1) + drive_delay;
    end else begin
      place_release(reset, offset, from_lane, lane, a_edge, anchor, rise, release_edge);
    end
    fork
      sweep_reset_pulse(reset, rise, release_edge);
      anchor_action(transfer, align, anchor, offset, delays, where);
      if (transfer != TRANSFER_AXI)
        sweep_access(reset, where);
    join
    beats_before = board.beats_checked;

    // A lane or control reset that meets the alignment can end ALIGNED one
    // core cycle after it began. sb_link_up, on ctl_clk, then never rises,
    // while the core still counts both events.
    if (align && (reset < 4 || reset == RESET_CTL) && !pulse.link_up) begin
      interrupt_may[INT_LINK_UP] = 1;
      if (reset < 4) begin
        expect_high[CNT_REALIGN]++;
        interrupt_may[INT_LINK_DOWN] = 1;
      end
    end

    // Offset reached, from the edges seen
    if (from_lane) begin
      while (stream.arrival[block] < 0)
        @(negedge lane_clk[lane]);
      a_edge = arrival_edge(lane, block);
      while (lane_edges[lane] < a_edge + 4)
        @(negedge lane_clk[lane]);
      wait_core(6);
      measured = measured_offset(reset, 1, lane, a_edge, stream.arrival[block]);
    end else begin
      wait_core(8);
      measured = transfer == TRANSFER_WAKE ? offset : measured_offset(reset, 0, lane, -1, anchor);
    end
    if (measured != offset)
      $display("%0.3f ns: %s: reached offset %0d", $realtime, where, measured);
    if (verbose)
      for (int n = 0; n < 6; n++)
        if (pulse.fall[n] >= 0)
          $display("  %s reset %0.3f to %0.3f ns%s", n < 4 ? $sformatf("lane %0d", n)
                   : n == RESET_CORE ? "core" : "ctl", pulse.fall[n], pulse.rise[n],
                   n < 4 ? $sformatf(", edges %0d to %0d (%0.3f to %0.3f ns)",
                                     pulse.lane_assert[n], pulse.lane_release[n],
                                     lane_edge_time(n, pulse.lane_assert[n]),
                                     lane_edge_time(n, pulse.lane_release[n])) : "");

    // The header error, counted where the documents say so
    if (transfer == TRANSFER_EVENT) begin
      outcomes = event_outcomes(reset, lane, a_edge);
      if (verbose)
        $display("%0.3f ns: %s: block %0d, A %0.3f ns, outcomes %b", $realtime, where, block,
                 stream.arrival[block], outcomes);
      if (outcomes == 2'b10) begin
        expect_low[CNT_HDR_ERR + lane]++;
        interrupt_must[INT_HDR_ERR] = 1;
      end
      if (outcomes[1]) begin
        expect_high[CNT_HDR_ERR + lane]++;
        interrupt_may[INT_HDR_ERR] = 1;
      end
    end
    if (access_pending
        && (access_value[15:0] < expect_low[CNT_HDR_ERR + reset]
            || access_value[15:0] > expect_high[CNT_HDR_ERR + reset]))
      fail($sformatf("%s: counter %0d read %0d in the first ctl cycle after the reset, expected %0d to %0d",
                     where, CNT_HDR_ERR + reset, access_value[15:0],
                     expect_low[CNT_HDR_ERR + reset], expect_high[CNT_HDR_ERR + reset]));
    if (transfer == TRANSFER_AXI && offset % 2 != 0)
      expect_register(ADDR_INT_ENABLE, 32'h7F);
    check_counters(where, 0);

    // Back to the stream or to sleep
    if (reset == RESET_CTL || reset == RESET_ALL || (transfer == TRANSFER_FLUSH && !align)) begin
      stop_requested = 1;
      ctl_slot();
      sb_wake = 0;
      wait_ctl(40);
      source.sleep();
      configure(14'd1920, 14'd1080);
      random_delays(delays, $urandom_range(0, 3), $urandom_range(0, 3));
      bring_up(delays, 0);
    end else begin
      if (transfer == TRANSFER_AXI)
        write_register(ADDR_INT_ENABLE, 32'hFF);
      wait_link_up(10000.0);
    end
    sweep_stopping = 0;
    wait_groups(8);
    if (align) begin
      sleep_link();
      check_counters(where);
    end

    // The stream must carry on past the reset
    for (int cycle = 0; cycle < 4000 && board.beats_checked == beats_before; cycle++)
      @(posedge core_clk);
    if (board.beats_checked == beats_before)
      fail($sformatf("%s: no pixel beat checked after the reset", where));
    pin_outcomes();
  endtask

  // Outcomes that may go either way are read back once they have settled,
  // so that the next trial is judged exactly again. A value out of range has
  // been reported already and is left as it is.
  task automatic pin_outcomes();
    bit [31:0] value;
    for (int k = 0; k < COUNTERS; k++)
      if (!parser_counter(k) && expect_low[k] != expect_high[k]) begin
        read_register(ADDR_COUNTERS + 4 * k, value);
        if (value[15:0] >= expect_low[k] && value[15:0] <= expect_high[k]) begin
          expect_low[k]  = value[15:0];
          expect_high[k] = value[15:0];
        end
      end
    read_register(ADDR_INT_STATUS, value);
    for (int b = 0; b < 8; b++)
      if (counter_of_interrupt(b) < 0 && interrupt_may[b] && !interrupt_must[b]) begin
        interrupt_must[b] = value[b];
        interrupt_may[b]  = value[b];
      end
  endtask

  // Rectangles that the control reset's PANEL of 0 would reject in the
  // cycles before the link stops are all rejected anyway, because the model
  // cannot tell which blocks the core decodes in those cycles. The stream is
  // built well ahead of the lanes, so the rectangles already in it are let
  // through the parser first. A sleeping link never sends them.
  task automatic reject_every_rectangle();
    int last;
    source.reject_percent = 100;
    source.reject_waiting();
    last = stream.groups() - 1;
    while (source.awake && last >= 0 && !stream.group_complete(last))
      @(posedge core_clk);
    if (source.awake)
      #(latency_bound + 4 * core_period);
  endtask

  // Every offset of one reset and transfer, each tried again where the
  // planned edge was missed
  task automatic sweep_block(input int reset, input int transfer, input bit align);
    int offsets [$];
    int rejects = source.reject_percent;

    if (reset == RESET_CTL)
      reject_every_rectangle();
    sweep_offsets(reset, transfer, offsets);
    foreach (offsets[i]) begin
      int measured;
      int tries = 0;
      do begin
        sweep_trial(reset, transfer, align, offsets[i], measured);
        tries++;
        if (measured != offsets[i])
          sweep_retries++;
      end while (measured != offsets[i] && tries < 3);
      if (measured != offsets[i])
        fail($sformatf("%s reset, %s: offset %0d never reached", reset_name(reset),
                       transfer_name(transfer), offsets[i]));
    end
    if (!align) begin
      quiesce();
      check_counters($sformatf("%s reset, %s, stream", reset_name(reset), transfer_name(transfer)));
      resume();
    end
    source.reject_percent = rejects;
  endtask

  // Link up and streaming, or asleep for the alignment trials. The source
  // is left sending content in both, because sleep_link() quiets it and an
  // alignment on fill alone would check no beat.
  task automatic sweep_context(input bit align);
    int delays [4];
    resume();
    if (!align && !sb_link_up) begin
      random_delays(delays, 0, -1);
      bring_up(delays, 0);
      wait_groups(10);
    end
    if (align && sb_wake) begin
      sleep_link();
      check_counters("before the alignment trials");
      resume();
    end
  endtask

  task automatic reset_sweep(input int resets [$], input int transfers [$], input bit contexts [$]);
    foreach (resets[r])
      foreach (contexts[c])
        foreach (transfers[t]) begin
          if (contexts[c] == 0 && transfers[t] == TRANSFER_WAKE)
            continue;
          if (contexts[c] == 1 && transfers[t] == TRANSFER_OUTPUT)
            continue;
          sweep_context(contexts[c]);
          sweep_block(resets[r], transfers[t], contexts[c]);
        end
    $display("reset sweep: %0d trials, %0d tried again for a missed edge", sweep_trials,
             sweep_retries);
  endtask

  // A short part for the sign-off bench: each reset with each transfer once,
  // at an offset and in a context drawn at random
  task automatic short_sweep();
    for (int reset = 0; reset < RESETS; reset++)
      for (int transfer = 0; transfer < TRANSFERS; transfer++) begin
        int offsets [$];
        int measured;
        bit align = transfer == TRANSFER_WAKE ? 1
                  : transfer == TRANSFER_OUTPUT ? 0 : 1'($urandom);
        int rejects = source.reject_percent;
        sweep_offsets(reset, transfer, offsets);
        sweep_context(align);
        if (reset == RESET_CTL)
          reject_every_rectangle();
        sweep_trial(reset, transfer, align, offsets[$urandom_range(0, offsets.size() - 1)],
                    measured);
        source.reject_percent = rejects;
      end
    sweep_context(0);
    quiesce();
    check_counters("short reset sweep");
  endtask

  function automatic void sweep_choice(string plusarg, int count, ref int chosen [$],
                                       input string names [$]);
    string name;
    chosen.delete();
    if ($value$plusargs({plusarg, "=%s"}, name)) begin
      foreach (names[k])
        if (names[k] == name)
          chosen.push_back(k);
      if (chosen.size() == 0)
        fail($sformatf("unknown %s %s", plusarg, name));
    end else begin
      for (int k = 0; k < count; k++)
        chosen.push_back(k);
    end
  endfunction

  // +sweep_reset, +sweep_transfer and +sweep_context pick one part.
  task automatic test_reset_sweep();
    int    resets [$];
    int    transfers [$];
    bit    contexts [$];
    string context_name;
    string reset_names [$];
    string transfer_names [$];

    watchdog_ns = 3.0e6;
    start_of_run();
    for (int r = 0; r < RESETS; r++)
      reset_names.push_back(reset_name(r));
    for (int t = 0; t < TRANSFERS; t++)
      transfer_names.push_back(transfer_name(t));
    sweep_choice("sweep_reset", RESETS, resets, reset_names);
    sweep_choice("sweep_transfer", TRANSFERS, transfers, transfer_names);
    if (!$value$plusargs("sweep_context=%s", context_name))
      context_name = "both";
    if (context_name != "align")
      contexts.push_back(0);
    if (context_name != "stream")
      contexts.push_back(1);
    reset_sweep(resets, transfers, contexts);
    sweep_context(0);
    quiesce();
    check_counters("reset_sweep");
  endtask


  // A comma-separated list runs its tests one after another, each from a
  // new bench state and a reset of every domain. The errors add up over the
  // list, so that a later test that passes never hides an earlier failure.
  initial begin
    string names [$];
    int    first;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.889;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    watchdog_ns = 60000.0;
    $display("test %s, core_clk %0.3f ns, SEARCH_OFFSETS %0d", test_name, core_period,
             SEARCH_OFFSETS);
    first = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(first, k - 1));
        first = k + 1;
      end
    foreach (names[t])
      case (names[t])
        "workload":           test_workload();
        "backpressure":       test_backpressure();
        "wake_skew":          test_wake_skew();
        "lock_search":        test_lock_search();
        "lock_sweep":         test_lock_sweeps();
        "lock_ranks":         test_lock_ranks();
        "sdp_rect":           test_sdp_rect();
        "regs":               test_regs();
        "resets":             test_resets();
        "reset_random":       test_reset_random();
        "overflow":           test_overflow();
        "sleep_stopped":      test_sleep_stopped();
        "murphi_cases":       test_murphi_cases();
        "reset_sweep":        test_reset_sweep();
        "marker_stale":       test_marker_stale();
        "clear_at_reset":     test_clear_at_reset();
        "sleep_lane_stopped": test_sleep_lane_stopped();
        "lane_clock_late":    test_lane_clock_late();
        "unclocked_status":   test_unclocked_status();
        default: begin
          build(0);
          fail($sformatf("unknown test %s", names[t]));
        end
      endcase
    finish_run();
  end

endmodule
