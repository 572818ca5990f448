// The scan check must reject this block: chain 5 skips its middle flop, so its scan output
// follows its input one stage earlier than the chain list says.
module ivr (core_clk, apb_clk, core_rst_n, apb_rst_n, scan_en, scan_in, scan_out);
 input core_clk;
 input apb_clk;
 input core_rst_n;
 input apb_rst_n;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 for (genvar chain = 0; chain < 8; chain++) begin : gen_chain
  wire [2:0] qn;
  SDFHx1_ASAP7_75t_R flop_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[chain]), .QN(qn[0]));
  SDFHx1_ASAP7_75t_R flop_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(qn[0]), .QN(qn[1]));
  SDFHx1_ASAP7_75t_R flop_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain == 5 ? qn[0] : qn[1]), .QN(qn[2]));
  assign scan_out[chain] = qn[2];
 end
endmodule
