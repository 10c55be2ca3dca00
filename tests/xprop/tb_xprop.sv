// ============================================================================
// tb_xprop.sv  Control outputs known after reset
// ============================================================================

`timescale 1ps/1ps

module tb_xprop;

  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 400;

  // Half periods of the level under test, which the check passes from the
  // level's constraints as +core_period_ps and +lane_period_ps
  function automatic int half_period(string name);
    int period;
    if (!$value$plusargs({name, "=%d"}, period))
      $fatal(1, "xprop: +%s is not given", name);
    return period / 2;
  endfunction

  int core_half = half_period("core_period_ps");
  int lane_half = half_period("lane_period_ps");

  // --- Clocks ---------------------------------------------------------------

  logic       core_clk  = 1'b0;
  logic       ctl_clk   = 1'b0;
  logic [3:0] lane_clk  = 4'b0000;

  always #(core_half) core_clk = ~core_clk;

  // ctl_clk rises on every second core_clk rising edge
  always @(posedge core_clk) ctl_clk <= ~ctl_clk;

  // Lane clocks start apart, since they are unrelated
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(137 + 613 * lane);
      forever #(lane_half + lane) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // --- Resets, each for its minimum length ------------------------------------

  logic       core_rst_n = 1'b0;
  logic       ctl_rst_n  = 1'b0;
  logic [3:0] lane_rst_n = 4'b0000;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ctl_clk);
    @(negedge ctl_clk) ctl_rst_n = 1'b1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    initial begin
      repeat (RESET_CYCLES) @(posedge lane_clk[lane]);
      @(negedge lane_clk[lane]) lane_rst_n[lane] = 1'b1;
    end
  end

  // --- Design -------------------------------------------------------------------

  logic         pix_valid;
  logic         pix_sof;
  logic         pix_eol;
  logic [127:0] pix_data;
  logic         desc_valid;
  logic [63:0]  desc_data;
  logic         axi_awready;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         sb_irq;
  logic         sb_link_up;
  logic [15:0]  scan_out;

  pasubio_rx dut (
    .lane_clk0      (lane_clk[0]),
    .lane_clk1      (lane_clk[1]),
    .lane_clk2      (lane_clk[2]),
    .lane_clk3      (lane_clk[3]),
    .lane_rst_n0    (lane_rst_n[0]),
    .lane_rst_n1    (lane_rst_n[1]),
    .lane_rst_n2    (lane_rst_n[2]),
    .lane_rst_n3    (lane_rst_n[3]),
    .phy_lane0_data (40'h00_0000_0000),
    .phy_lane1_data (40'h33_3333_3333),
    .phy_lane2_data (40'hCC_CCCC_CCCC),
    .phy_lane3_data (40'hFF_FFFF_FFFF),
    .pix_valid      (pix_valid),
    .pix_ready      (1'b1),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .pix_data       (pix_data),
    .desc_valid     (desc_valid),
    .desc_ready     (1'b1),
    .desc_data      (desc_data),
    .core_clk       (core_clk),
    .ctl_clk        (ctl_clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .axi_awaddr     (12'h000),
    .axi_awprot     (3'b000),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_wdata      (32'h0000_0000),
    .axi_wstrb      (4'h0),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_araddr     (12'h000),
    .axi_arprot     (3'b000),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b1),
    .sb_wake        (1'b0),
    .sb_irq         (sb_irq),
    .sb_link_up     (sb_link_up),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // --- Check --------------------------------------------------------------------

  localparam int OUTPUTS = 10;

  string names [OUTPUTS] = '{"pix_valid", "desc_valid", "axi_awready", "axi_wready",
                             "axi_arready", "axi_bvalid", "axi_rvalid", "sb_irq",
                             "sb_link_up", "scan_out"};
  logic  [OUTPUTS-1:0] unknown;
  int    first_seen [OUTPUTS];
  int    failed;

  always_comb begin
    unknown[0] = $isunknown(pix_valid);
    unknown[1] = $isunknown(desc_valid);
    unknown[2] = $isunknown(axi_awready);
    unknown[3] = $isunknown(axi_wready);
    unknown[4] = $isunknown(axi_arready);
    unknown[5] = $isunknown(axi_bvalid);
    unknown[6] = $isunknown(axi_rvalid);
    unknown[7] = $isunknown(sb_irq);
    unknown[8] = $isunknown(sb_link_up);
    unknown[9] = $isunknown(scan_out);
  end

  // Sampled mid-cycle, from the release of the last reset on
  initial begin
    for (int i = 0; i < OUTPUTS; i++) first_seen[i] = -1;
    wait (core_rst_n && ctl_rst_n && (&lane_rst_n));
    $display("xprop: every reset released at %0t ps", $time);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i] && first_seen[i] < 0) first_seen[i] = cycle;
      end
    end

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_seen[i] >= 0) begin
        $display("xprop: %s is X or Z %0d core cycles after the last reset release",
                 names[i], first_seen[i]);
        failed++;
      end
    end
    $display("FIGURE xprop_unknown_outputs %0d", failed);

    if (failed != 0) begin
      $error("xprop: %0d control outputs unknown after reset", failed);
    end else begin
      $display("PASS: %0d control outputs known for %0d core cycles after reset",
               OUTPUTS, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
