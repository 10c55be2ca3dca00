// ============================================================================
// search_isolation_check.sv  Lock search input held at zero with its gate
// ============================================================================

module search_isolation_check (
  input logic         clk,
  input logic         gate_enable,
  input logic [134:0] cut_bits,
  input logic [134:0] search_bits
);

  import clock_gates_pkg::*;

  localparam int REPORTS = 4;

  string        lane;
  logic [134:0] expected;
  int           reported;

  initial begin
    lane     = scope_of($sformatf("%m"));
    reported = 0;
    isolations_bound++;
  end

  always @(negedge clk) begin
    if (test_low && resets_seen && !$isunknown(gate_enable)) begin
      expected = gate_enable ? cut_bits : '0;
      if (search_bits !== expected) begin
        isolation_errors++;
        reported++;
        if (reported <= REPORTS && gate_enable)
          $display("ERROR: %0.3f ns: %s: search input differs from the cut bits with its gate enable high",
                   $realtime, lane);
        if (reported <= REPORTS && !gate_enable)
          $display("ERROR: %0.3f ns: %s: search input not zero with its gate enable low",
                   $realtime, lane);
      end
      if (gate_enable)
        samples_live++;
      else
        samples_held++;
    end
  end

endmodule
