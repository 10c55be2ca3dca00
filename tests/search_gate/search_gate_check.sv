// ============================================================================
// search_gate_check.sv  Checker bound to every clock gate cell
// ============================================================================

module search_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gclk
);

  import search_gate_pkg::*;

  localparam int REPORTS = 4;

  string gate;
  bit    primed;
  bit    expect_pass;
  bit    test_before;
  bit    passed;
  int    reported;

  initial begin
    gate     = $sformatf("%m");
    primed   = 0;
    passed   = 0;
    reported = 0;
    gates_bound++;
  end

  // First gated edge while the link is up, judged by the link checker
  always @(posedge gclk) begin
    if (gclk === 1'b1)
      passed = 1;
    if (gclk === 1'b1 && test_low && link_up_at >= 0.0 && edge_while_up < 0.0) begin
      edge_while_up = $realtime;
      edge_gate     = gate;
    end
  end

  // The enable changes just after the rising edge, so it is sampled at the
  // falling edge, where the latch opens, and the high phase that follows is
  // judged at the next falling edge. Only phases with both test inputs low
  // on either side, and a known enable, are judged, so a test input that
  // rises in between or a gate not yet reset is never taken for a fault.
  always @(negedge clk) begin
    if (primed && test_low) begin
      if (passed && !expect_pass) begin
        gate_errors++;
        reported++;
        if (reported <= REPORTS)
          $display("ERROR: %0.3f ns: %s: gated clock rose with the enable low (test enable %b)",
                   $realtime, gate, test_before);
      end
      if (!passed && expect_pass) begin
        gate_errors++;
        reported++;
        if (reported <= REPORTS)
          $display("ERROR: %0.3f ns: %s: gated clock held an edge with the enable high",
                   $realtime, gate);
      end
      if (passed)
        edges_passed++;
      else
        edges_held++;
    end
    expect_pass = (enable === 1'b1);
    test_before = test_enable;
    primed      = test_low && !$isunknown(enable) && !$isunknown(test_enable);
    passed      = 0;
  end

endmodule
