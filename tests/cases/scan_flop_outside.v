// The scan check must reject this block: stray_flop is a scan flop that no chain holds, and it is
// neither a spare nor a synchronizer stage.
module ivr (core_clk, apb_clk, core_rst_n, apb_rst_n, scan_en, scan_in, scan_out);
 input core_clk;
 input apb_clk;
 input core_rst_n;
 input apb_rst_n;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;
 wire stray_qn;

 SDFHx1_ASAP7_75t_R chain_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain_3 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain_4 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain_5 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain_6 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain_7 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R stray_flop (.CLK(core_clk), .D(scan_in[0]), .SE(scan_en), .SI(scan_in[1]), .QN(stray_qn));
endmodule
