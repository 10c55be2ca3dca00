// ============================================================================
// rx_pkg.sv  Pasubio-RX shared constants
// ============================================================================

package rx_pkg;

  // Lock search size
  localparam int SEARCH_OFFSETS_DEFAULT = 29;

  // Sync headers
  localparam logic [3:0] SH_DATA    = 4'h3;
  localparam logic [3:0] SH_CONTROL = 4'hC;

  // Control block types
  localparam logic [7:0] TYPE_TRAINING    = 8'h0F;
  localparam logic [7:0] TYPE_MARKER      = 8'h1E;
  localparam logic [7:0] TYPE_FRAME_START = 8'h2D;
  localparam logic [7:0] TYPE_LINE_START  = 8'h3C;
  localparam logic [7:0] TYPE_LINE_END    = 8'h4B;
  localparam logic [7:0] TYPE_SDP         = 8'h5A;
  localparam logic [7:0] SDP_RECT         = 8'h01;

  // Block flag bits
  localparam int FLAG_CONTROL  = 0;
  localparam int FLAG_TRAINING = 1;
  localparam int FLAG_MARKER   = 2;
  localparam int FLAG_HDR_ERR  = 3;

  // Link states
  localparam logic [1:0] LINK_SLEEP   = 2'd0;
  localparam logic [1:0] LINK_SEARCH  = 2'd1;
  localparam logic [1:0] LINK_ALIGN   = 2'd2;
  localparam logic [1:0] LINK_ALIGNED = 2'd3;

  // Output buffering
  // A credit returns six cycles after its read is issued, so six credits keep
  // one read a cycle going. They cover the output register and five entries.
  localparam int PIX_FIFO_DEPTH = 5;
  localparam int OUTPUT_CREDITS = PIX_FIFO_DEPTH + 1;

endpackage
