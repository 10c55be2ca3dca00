// ============================================================================
// fakeram_256x64.v  Simulation model of the single-port memory
// ============================================================================

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  reg [63:0] storage [0:255];
  reg [63:0] read_data;

  // Write or registered read
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        storage[addr_in] <= wd_in;
      end else begin
        read_data <= storage[addr_in];
      end
    end
  end

  assign rd_out = read_data;

endmodule
