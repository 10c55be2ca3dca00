// ============================================================================
// fakeregfile_64x64.v  Simulation model of the two-clock register file
// ============================================================================

module fakeregfile_64x64 (
  output [63:0] rdata_out,
  input  [5:0]  raddr_in,
  input         ren_in,
  input         rclk,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         wen_in,
  input         wclk
);

  reg [63:0] storage [0:63];
  reg [63:0] read_data;

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      storage[waddr_in] <= (storage[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read
  always @(posedge rclk) begin
    if (ren_in) begin
      read_data <= storage[raddr_in];
    end
  end

  assign rdata_out = read_data;

endmodule
