// ============================================================================
// search_link_check.sv  Search clocks held still while the link is up
// ============================================================================

module search_link_check (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       ctl_rst_n,
  input logic [3:0] lane_rst_n,
  input logic       scan_en,
  input logic       test_mode,
  input logic       sb_link_up
);

  import search_gate_pkg::*;

  realtime core_edge;
  realtime core_period;
  bit [5:0] reset_seen;
  int       link_ups;
  int       link_errors;
  realtime  lead_worst;

  initial begin
    core_edge   = -1.0;
    core_period = 0.0;
    reset_seen  = 0;
    link_ups    = 0;
    link_errors = 0;
    lead_worst  = 0.0;
  end

  always @(scan_en or test_mode)
    test_low = !scan_en && !test_mode;

  always @(posedge core_clk) begin
    if (core_edge >= 0.0)
      core_period = $realtime - core_edge;
    core_edge = $realtime;
  end

  // The link is judged only once every domain has been reset, so that a run
  // from a random start state is not judged before its first reset.
  always @(core_rst_n or ctl_rst_n or lane_rst_n)
    reset_seen |= ~{core_rst_n, ctl_rst_n, lane_rst_n};

  // A lane that loses its lock runs its search clock from its next edge, and
  // sb_link_up falls at most five core cycles after the lock was lost: two
  // synchronizer stages, the link state and the ctl_clk register. Earlier
  // search clock edges ran while every lane was locked.
  function automatic void judge(realtime fall_time);
    if (link_up_at >= 0.0 && edge_while_up >= 0.0 && fall_time - edge_while_up > lead_worst)
      lead_worst = fall_time - edge_while_up;
    if (link_up_at >= 0.0 && edge_while_up >= 0.0 && fall_time - edge_while_up > 5.0 * core_period) begin
      link_errors++;
      $display("ERROR: %0.3f ns: search clock ran at %0.3f ns (%s) while the link was up from %0.3f ns",
               fall_time, edge_while_up, edge_gate, link_up_at);
    end
    link_up_at    = -1.0;
    edge_while_up = -1.0;
  endfunction

  always @(posedge sb_link_up) begin
    if (&reset_seen) begin
      link_ups++;
      link_up_at    = $realtime;
      edge_while_up = -1.0;
    end
  end

  always @(negedge sb_link_up)
    judge($realtime);

  final begin
    judge($realtime);
    $display("search gates: %0d bound, %0d edges passed and %0d held, %0d link-up intervals",
             gates_bound, edges_passed, edges_held, link_ups);
    $display("search clock edges at most %0.3f ns before a link drop, bound %0.3f ns",
             lead_worst, 5.0 * core_period);
    if (gates_bound == 0 || link_ups == 0 || gate_errors + link_errors > 0)
      $display("SEARCH GATE FAIL");
    else
      $display("SEARCH GATE PASS");
  end

endmodule
