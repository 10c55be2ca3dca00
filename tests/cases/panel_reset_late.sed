# ===========================================================================
# panel_reset_late.sed  Old panel kept 8 cycles after the control reset
# ===========================================================================

s/^  logic        rect_fits;$/  logic        rect_fits;\n  logic [27:0] panel_line [8];\n  logic [27:0] panel_used;\n\n  always_ff @(posedge core_clk) begin\n    panel_line[0] <= {panel_height, panel_width};\n    for (int k = 1; k < 8; k++)\n      panel_line[k] <= panel_line[k - 1];\n  end\n\n  assign panel_used = ({panel_height, panel_width} == 28'h0) ? panel_line[7] : {panel_height, panel_width};/
s/(right_edge <= {1'b0, panel_width})/(right_edge <= {1'b0, panel_used[13:0]})/
s/(bottom_edge <= {1'b0, panel_height})/(bottom_edge <= {1'b0, panel_used[27:14]})/
