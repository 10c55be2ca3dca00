// ============================================================================
// clock_gates_pkg.sv  State shared by the clock gate checkers
// ============================================================================

package clock_gates_pkg;

  // Gates in the table, and lanes with a search isolation
  localparam int GATES = 18;
  localparam int LANES = 4;

  // Ports, from the top checker
  bit      test_low          = 0;
  bit      test_enable_ports = 0;
  realtime test_changed_at   = -1.0;
  bit      resets_seen       = 0;
  realtime link_up_at        = -1.0;

  // Gate cells
  int      cells_bound       = 0;
  int      cell_errors       = 0;
  longint  edges_passed      = 0;
  longint  edges_held        = 0;
  realtime edge_while_up     = -1.0;
  string   edge_gate         = "";

  // Gate enables against the table
  int      enables_bound     = 0;
  int      enables_judged    = 0;
  int      enable_errors     = 0;
  longint  samples_open      = 0;
  longint  samples_closed    = 0;

  // Search isolation
  int      isolations_bound  = 0;
  int      isolation_errors  = 0;
  longint  samples_held      = 0;
  longint  samples_live      = 0;

  // Hierarchical name of the scope that holds a checker
  function automatic string scope_of(string path);
    for (int index = path.len() - 1; index > 0; index--)
      if (path[index] == ".")
        return path.substr(0, index - 1);
    return path;
  endfunction

  function automatic bit names_search_gate(string path);
    string label = "u_search_gate";
    for (int index = 0; index + label.len() <= path.len(); index++)
      if (path.substr(index, index + label.len() - 1) == label)
        return 1;
    return 0;
  endfunction

endpackage
