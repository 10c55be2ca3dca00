// ============================================================================
// search_gate_pkg.sv  State shared by the search gate checkers
// ============================================================================

package search_gate_pkg;

  // Ports, from the link checker
  bit      test_low      = 0;
  realtime link_up_at    = -1.0;

  // Gates, from the gate checkers
  int      gates_bound   = 0;
  int      gate_errors   = 0;
  longint  edges_passed  = 0;
  longint  edges_held    = 0;
  realtime edge_while_up = -1.0;
  string   edge_gate     = "";

endpackage
