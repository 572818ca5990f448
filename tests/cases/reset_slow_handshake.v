// The reset check must reject this block: the core reset reaches res_tvalid through
// 32 buffers after its synchronizer, far over the bound, while the other handshake outputs
// hang directly on the synchronizers.
module ivr (core_clk, apb_clk, core_rst_n, apb_rst_n, cmd_ready, cur_tready, res_tvalid,
    m_axi_arvalid, m_axi_rready, apb_pready);
 input core_clk;
 input apb_clk;
 input core_rst_n;
 input apb_rst_n;
 output cmd_ready;
 output cur_tready;
 output res_tvalid;
 output m_axi_arvalid;
 output m_axi_rready;
 output apb_pready;

 wire high;
 wire core_stage1_n;
 wire core_stage1;
 wire core_stage2_n;
 wire core_reset_n;
 wire apb_stage1_n;
 wire apb_stage1;
 wire apb_stage2_n;
 wire apb_reset_n;
 wire chain_1;
 wire chain_2;
 wire chain_3;
 wire chain_4;
 wire chain_5;
 wire chain_6;
 wire chain_7;
 wire chain_8;
 wire chain_9;
 wire chain_10;
 wire chain_11;
 wire chain_12;
 wire chain_13;
 wire chain_14;
 wire chain_15;
 wire chain_16;
 wire chain_17;
 wire chain_18;
 wire chain_19;
 wire chain_20;
 wire chain_21;
 wire chain_22;
 wire chain_23;
 wire chain_24;
 wire chain_25;
 wire chain_26;
 wire chain_27;
 wire chain_28;
 wire chain_29;
 wire chain_30;
 wire chain_31;
 wire chain_32;

 TIEHIx1_ASAP7_75t_R tie (.H(high));

 DFFASRHQNx1_ASAP7_75t_R core_stage1 (.CLK(core_clk), .D(high), .QN(core_stage1_n), .RESETN(core_rst_n), .SETN(high));
 INVx1_ASAP7_75t_R core_stage1_inverter (.A(core_stage1_n), .Y(core_stage1));
 DFFASRHQNx1_ASAP7_75t_R core_stage2 (.CLK(core_clk), .D(core_stage1), .QN(core_stage2_n), .RESETN(core_rst_n), .SETN(high));
 INVx2_ASAP7_75t_R core_stage2_inverter (.A(core_stage2_n), .Y(core_reset_n));

 DFFASRHQNx1_ASAP7_75t_R apb_stage1 (.CLK(apb_clk), .D(high), .QN(apb_stage1_n), .RESETN(apb_rst_n), .SETN(high));
 INVx1_ASAP7_75t_R apb_stage1_inverter (.A(apb_stage1_n), .Y(apb_stage1));
 DFFASRHQNx1_ASAP7_75t_R apb_stage2 (.CLK(apb_clk), .D(apb_stage1), .QN(apb_stage2_n), .RESETN(apb_rst_n), .SETN(high));
 INVx2_ASAP7_75t_R apb_stage2_inverter (.A(apb_stage2_n), .Y(apb_reset_n));

 BUFx2_ASAP7_75t_R cmd_ready_buffer (.A(core_reset_n), .Y(cmd_ready));
 BUFx2_ASAP7_75t_R cur_tready_buffer (.A(core_reset_n), .Y(cur_tready));
 BUFx2_ASAP7_75t_R m_axi_arvalid_buffer (.A(core_reset_n), .Y(m_axi_arvalid));
 BUFx2_ASAP7_75t_R m_axi_rready_buffer (.A(core_reset_n), .Y(m_axi_rready));
 BUFx2_ASAP7_75t_R apb_pready_buffer (.A(apb_reset_n), .Y(apb_pready));

 BUFx2_ASAP7_75t_R chain_buffer_1 (.A(core_reset_n), .Y(chain_1));
 BUFx2_ASAP7_75t_R chain_buffer_2 (.A(chain_1), .Y(chain_2));
 BUFx2_ASAP7_75t_R chain_buffer_3 (.A(chain_2), .Y(chain_3));
 BUFx2_ASAP7_75t_R chain_buffer_4 (.A(chain_3), .Y(chain_4));
 BUFx2_ASAP7_75t_R chain_buffer_5 (.A(chain_4), .Y(chain_5));
 BUFx2_ASAP7_75t_R chain_buffer_6 (.A(chain_5), .Y(chain_6));
 BUFx2_ASAP7_75t_R chain_buffer_7 (.A(chain_6), .Y(chain_7));
 BUFx2_ASAP7_75t_R chain_buffer_8 (.A(chain_7), .Y(chain_8));
 BUFx2_ASAP7_75t_R chain_buffer_9 (.A(chain_8), .Y(chain_9));
 BUFx2_ASAP7_75t_R chain_buffer_10 (.A(chain_9), .Y(chain_10));
 BUFx2_ASAP7_75t_R chain_buffer_11 (.A(chain_10), .Y(chain_11));
 BUFx2_ASAP7_75t_R chain_buffer_12 (.A(chain_11), .Y(chain_12));
 BUFx2_ASAP7_75t_R chain_buffer_13 (.A(chain_12), .Y(chain_13));
 BUFx2_ASAP7_75t_R chain_buffer_14 (.A(chain_13), .Y(chain_14));
 BUFx2_ASAP7_75t_R chain_buffer_15 (.A(chain_14), .Y(chain_15));
 BUFx2_ASAP7_75t_R chain_buffer_16 (.A(chain_15), .Y(chain_16));
 BUFx2_ASAP7_75t_R chain_buffer_17 (.A(chain_16), .Y(chain_17));
 BUFx2_ASAP7_75t_R chain_buffer_18 (.A(chain_17), .Y(chain_18));
 BUFx2_ASAP7_75t_R chain_buffer_19 (.A(chain_18), .Y(chain_19));
 BUFx2_ASAP7_75t_R chain_buffer_20 (.A(chain_19), .Y(chain_20));
 BUFx2_ASAP7_75t_R chain_buffer_21 (.A(chain_20), .Y(chain_21));
 BUFx2_ASAP7_75t_R chain_buffer_22 (.A(chain_21), .Y(chain_22));
 BUFx2_ASAP7_75t_R chain_buffer_23 (.A(chain_22), .Y(chain_23));
 BUFx2_ASAP7_75t_R chain_buffer_24 (.A(chain_23), .Y(chain_24));
 BUFx2_ASAP7_75t_R chain_buffer_25 (.A(chain_24), .Y(chain_25));
 BUFx2_ASAP7_75t_R chain_buffer_26 (.A(chain_25), .Y(chain_26));
 BUFx2_ASAP7_75t_R chain_buffer_27 (.A(chain_26), .Y(chain_27));
 BUFx2_ASAP7_75t_R chain_buffer_28 (.A(chain_27), .Y(chain_28));
 BUFx2_ASAP7_75t_R chain_buffer_29 (.A(chain_28), .Y(chain_29));
 BUFx2_ASAP7_75t_R chain_buffer_30 (.A(chain_29), .Y(chain_30));
 BUFx2_ASAP7_75t_R chain_buffer_31 (.A(chain_30), .Y(chain_31));
 BUFx2_ASAP7_75t_R chain_buffer_32 (.A(chain_31), .Y(chain_32));
 AND2x2_ASAP7_75t_R res_tvalid_gate (.A(chain_32), .B(core_reset_n), .Y(res_tvalid));
endmodule
