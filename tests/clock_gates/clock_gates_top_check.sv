// ============================================================================
// clock_gates_top_check.sv  Block ports, search clocks and the verdict
// ============================================================================

module clock_gates_top_check #(
  parameter bit TABLE = 1
) (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       ctl_rst_n,
  input logic [3:0] lane_rst_n,
  input logic       scan_en,
  input logic       test_mode,
  input logic       sb_link_up
);

  import clock_gates_pkg::*;

  realtime  core_edge;
  realtime  core_period;
  bit [5:0] reset_seen;
  int       link_ups;
  int       link_errors;
  realtime  lead_worst;
  bit       failed;

  initial begin
    core_edge   = -1.0;
    core_period = 0.0;
    reset_seen  = 0;
    link_ups    = 0;
    link_errors = 0;
    lead_worst  = 0.0;
  end

  always @(scan_en or test_mode) begin
    test_low          = !scan_en && !test_mode;
    test_enable_ports = scan_en || test_mode;
    test_changed_at   = $realtime;
  end

  always @(posedge core_clk) begin
    if (core_edge >= 0.0)
      core_period = $realtime - core_edge;
    core_edge = $realtime;
  end

  // Nothing is judged before every domain has been reset, so that a run from
  // a random start state is not judged before its first reset.
  always @(core_rst_n or ctl_rst_n or lane_rst_n) begin
    reset_seen |= ~{core_rst_n, ctl_rst_n, lane_rst_n};
    resets_seen = &reset_seen;
  end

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
    if (resets_seen) begin
      link_ups++;
      link_up_at    = $realtime;
      edge_while_up = -1.0;
    end
  end

  always @(negedge sb_link_up)
    judge($realtime);

  // Summary and verdict
  final begin
    judge($realtime);
    failed = cell_errors + link_errors > 0 || link_ups == 0;

    $display("gate cells: %0d bound, %0d edges passed and %0d held, %0d errors",
             cells_bound, edges_passed, edges_held, cell_errors);
    if (cells_bound != GATES) begin
      $display("ERROR: %0d gate cells bound, the table has %0d", cells_bound, GATES);
      failed = 1;
    end

    $display("search clocks: %0d link-up intervals, last edge %0.3f ns before a link drop at most, bound %0.3f ns",
             link_ups, lead_worst, 5.0 * core_period);

    if (TABLE) begin
      $display("gate enables: %0d bound and %0d judged, %0d samples open and %0d closed, %0d errors",
               enables_bound, enables_judged, samples_open, samples_closed, enable_errors);
      if (enables_bound != GATES || enables_judged != GATES) begin
        $display("ERROR: %0d gate enables bound and %0d judged, the table has %0d",
                 enables_bound, enables_judged, GATES);
        failed = 1;
      end

      $display("search isolation: %0d bound, %0d samples held and %0d live, %0d errors",
               isolations_bound, samples_held, samples_live, isolation_errors);
      if (isolations_bound != LANES || samples_held == 0 || samples_live == 0) begin
        $display("ERROR: search isolation bound in %0d lanes of %0d, or judged in only one state",
                 isolations_bound, LANES);
        failed = 1;
      end

      failed |= enable_errors + isolation_errors > 0;
    end

    if (failed)
      $display("CLOCK GATES FAIL");
    else
      $display("CLOCK GATES PASS");
  end

endmodule
