// ============================================================================
// xprop_unreset_irq.sv  Top stand-in whose interrupt register lacks reset
// ============================================================================

module pasubio_rx (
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
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pix_sof,
  output logic         pix_eol,
  output logic [127:0] pix_data,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [63:0]  desc_data,
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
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
  input  logic         sb_wake,
  output logic         sb_irq,
  output logic         sb_link_up,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic irq_pending;

  // Sticky interrupt with no reset, so it never leaves X
  always_ff @(posedge ctl_clk) begin
    irq_pending <= irq_pending | sb_wake;
  end

  assign sb_irq      = irq_pending;
  assign pix_valid   = 1'b0;
  assign pix_sof     = 1'b0;
  assign pix_eol     = 1'b0;
  assign pix_data    = '0;
  assign desc_valid  = 1'b0;
  assign desc_data   = '0;
  assign axi_awready = 1'b0;
  assign axi_wready  = 1'b0;
  assign axi_bresp   = 2'b00;
  assign axi_bvalid  = 1'b0;
  assign axi_arready = 1'b0;
  assign axi_rdata   = '0;
  assign axi_rresp   = 2'b00;
  assign axi_rvalid  = 1'b0;
  assign sb_link_up  = 1'b0;
  assign scan_out    = '0;

endmodule
