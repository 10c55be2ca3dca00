// ============================================================================
// gate_cell_check.sv  Checker bound to every clock gate cell
// ============================================================================

module gate_cell_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gclk
);

  import clock_gates_pkg::*;

  localparam int REPORTS = 4;

  string gate;
  bit    search_gate;
  bit    primed;
  bit    expect_pass;
  bit    test_before;
  bit    passed;
  int    reported [3];

  initial begin
    gate        = scope_of($sformatf("%m"));
    search_gate = names_search_gate(gate);
    primed      = 0;
    passed      = 0;
    reported    = '{0, 0, 0};
    cells_bound++;
  end

  // The first few errors of each kind are printed
  function automatic void report(int kind, string message);
    cell_errors++;
    reported[kind]++;
    if (reported[kind] <= REPORTS)
      $display("ERROR: %0.3f ns: %s: %s", $realtime, gate, message);
  endfunction

  // First search clock edge while the link is up, judged by the top checker
  always @(posedge gclk) begin
    if (gclk === 1'b1)
      passed = 1;
    if (gclk === 1'b1 && search_gate && test_low && link_up_at >= 0.0 && edge_while_up < 0.0) begin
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
      if (passed && !expect_pass)
        report(0, $sformatf("gated clock rose with the enable low (test enable %b)", test_before));
      if (!passed && expect_pass)
        report(1, "gated clock held an edge with the enable high");
      if (passed)
        edges_passed++;
      else
        edges_held++;
    end

    // A test input that changes in this time step may not have reached the pin yet
    if (test_changed_at >= 0.0 && $realtime > test_changed_at && test_enable !== test_enable_ports)
      report(2, $sformatf("test enable %b where scan_en | test_mode is %b", test_enable, test_enable_ports));

    expect_pass = (enable === 1'b1);
    test_before = test_enable;
    primed      = test_low && !$isunknown(enable) && !$isunknown(test_enable);
    passed      = 0;
  end

endmodule
