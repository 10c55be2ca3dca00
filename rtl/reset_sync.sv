// ============================================================================
// reset_sync.sv  Reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic bypass;

  // No flop has an asynchronous reset, so assertion also passes the chain
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_async;
    stage2 <= stage1;
  end

  // Scan controls the reset directly in test mode. The bypass term is a
  // net of its own, which synthesis keeps, so that the asynchronous pin
  // reaches the reset's loads only through test_mode.
  assign bypass = test_mode & ~rst_n_async;
  assign rst    = bypass | (~test_mode & stage2);

endmodule
