// ============================================================================
// gate_enable_check.sv  Clock gate enable against the table's expression
// ============================================================================

module gate_enable_check #(
  parameter string GATE = ""
) (
  input logic clk,
  input logic gate_enable,
  input logic table_enable
);

  import clock_gates_pkg::*;

  localparam int REPORTS = 4;

  string gate;
  bit    judged;
  int    reported;

  initial begin
    gate     = {scope_of($sformatf("%m")), ".", GATE};
    judged   = 0;
    reported = 0;
    enables_bound++;
  end

  // Sampled at the falling edge, as the cell checker samples its enable
  always @(negedge clk) begin
    if (test_low && resets_seen && !$isunknown(table_enable)) begin
      if (!judged) begin
        judged = 1;
        enables_judged++;
      end
      if (gate_enable !== table_enable) begin
        enable_errors++;
        reported++;
        if (reported <= REPORTS)
          $display("ERROR: %0.3f ns: %s: enable %b where the table gives %b",
                   $realtime, gate, gate_enable, table_enable);
      end
      if (table_enable)
        samples_open++;
      else
        samples_closed++;
    end
  end

endmodule
