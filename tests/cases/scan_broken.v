// ============================================================================
// scan_broken.v  Two-chain case with two scan inputs swapped
// ============================================================================

module scan_broken (core_clk, lane_clk0, core_rst_n, scan_en, test_mode, data_in,
    data_out, scan_in, scan_out);
 input core_clk;
 input lane_clk0;
 input core_rst_n;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire test_enable;
 wire gated_clock;
 wire core_tree;
 wire d0;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire lockup;

 // Clocks
 OR2x2_ASAP7_75t_R test_or (.A(scan_en), .B(test_mode), .Y(test_enable));
 ICGx1_ASAP7_75t_R lane_gate (.CLK(lane_clk0), .ENA(1'b0), .SE(test_enable), .GCLK(gated_clock));
 BUFx4_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk), .Y(core_tree));

 // Chain 0, whose second flop takes its scan input from chain 1
 NAND2x1_ASAP7_75t_R data_gate (.A(data_in), .B(core_rst_n), .Y(d0));
 SDFHx1_ASAP7_75t_R \u_core.first_reg (.CLK(core_tree), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_R \u_core.second_reg (.CLK(core_tree), .D(q0), .SE(scan_en), .SI(q3), .QN(q1));
 DLLx1_ASAP7_75t_R lockup_0 (.CLK(core_tree), .D(q1), .Q(lockup));
 SDFHx1_ASAP7_75t_R \u_lane.third_reg (.CLK(gated_clock), .D(q1), .SE(scan_en), .SI(lockup), .QN(q2));
 BUFx2_ASAP7_75t_R output_0 (.A(q2), .Y(scan_out[0]));

 // Chain 1, whose second flop takes its scan input from chain 0
 SDFHx1_ASAP7_75t_R \u_core.fourth_reg (.CLK(core_tree), .D(d0), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 SDFHx1_ASAP7_75t_L \u_core.fifth_reg (.CLK(core_tree), .D(q3), .SE(scan_en), .SI(q0), .QN(q4));
 SDFHx1_ASAP7_75t_R \u_core.sixth_reg (.CLK(core_tree), .D(q4), .SE(scan_en), .SI(q4), .QN(q5));
 BUFx2_ASAP7_75t_R output_1 (.A(q5), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output_2 (.A(q5), .Y(data_out));
endmodule
