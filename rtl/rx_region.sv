// ============================================================================
// rx_region.sv  Rectangle check and descriptor packing
// ============================================================================

module rx_region (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [13:0] panel_width,
  input  logic [13:0] panel_height,
  input  logic        rect_valid,
  input  logic [13:0] rect_x,
  input  logic [13:0] rect_y,
  input  logic [13:0] rect_w,
  input  logic [13:0] rect_h,
  input  logic [7:0]  rect_tag,
  output logic        desc_in_valid,
  output logic [63:0] desc_in_data,
  output logic        ev_rect_reject
);

  logic [14:0] right_edge;
  logic [14:0] bottom_edge;
  logic        rect_fits;

  // Bounds check
  assign right_edge  = {1'b0, rect_x} + {1'b0, rect_w};
  assign bottom_edge = {1'b0, rect_y} + {1'b0, rect_h};

  assign rect_fits = (rect_w != 14'd0)
                   & (rect_h != 14'd0)
                   & (right_edge <= {1'b0, panel_width})
                   & (bottom_edge <= {1'b0, panel_height});

  // Result registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      desc_in_valid  <= 1'b0;
      ev_rect_reject <= 1'b0;
    end else begin
      desc_in_valid  <= rect_valid & rect_fits;
      ev_rect_reject <= rect_valid & ~rect_fits;
    end
  end

  always_ff @(posedge core_clk) begin
    desc_in_data <= {rect_tag, rect_h, rect_w, rect_y, rect_x};
  end

endmodule
