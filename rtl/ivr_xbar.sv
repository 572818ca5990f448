module ivr_xbar (
  input  logic         clk,
  input  logic         rst,
  input  logic         lreq_valid,
  input  logic [5:0]   lreq_rotate,
  input  logic [3:0]   lreq_left,
  input  logic [3:0]   lreq_right,
  input  logic         lreq_out,
  input  logic [1:0]   lreq_fx,
  input  logic [1:0]   lreq_fy,
  input  logic [1:0]   lreq_cand,
  input  logic [2:0]   lreq_strip,
  input  logic [5:0]   lreq_row,
  input  logic         lreq_slot,
  input  logic [1:0]   lreq_skew,
  input  logic         creq_valid,
  input  logic [4:0]   creq_rotate,
  input  logic [3:0]   creq_left,
  input  logic [3:0]   creq_right,
  input  logic         creq_out,
  input  logic [2:0]   creq_fx,
  input  logic [2:0]   creq_fy,
  input  logic [1:0]   creq_cand,
  input  logic         creq_cr,
  input  logic [1:0]   creq_strip,
  input  logic [4:0]   creq_row,
  input  logic         creq_slot,
  input  logic         creq_last,
  input  logic         creq_skew,
  input  logic [2:0]   luma_edge_group,
  input  logic [4:0]   chroma_edge_byte,
  input  logic [511:0] luma_rdata,
  input  logic [255:0] chroma_rdata,
  output logic         lwin_valid,
  output logic [119:0] lwin_data,
  output logic         lwin_out,
  output logic [1:0]   lwin_fx,
  output logic [1:0]   lwin_fy,
  output logic [1:0]   lwin_cand,
  output logic [2:0]   lwin_strip,
  output logic [5:0]   lwin_row,
  output logic         lwin_slot,
  output logic         lwin_last,
  output logic         cwin_valid,
  output logic [87:0]  cwin_data,
  output logic         cwin_out,
  output logic [2:0]   cwin_fx,
  output logic [2:0]   cwin_fy,
  output logic [1:0]   cwin_cand,
  output logic         cwin_cr,
  output logic [1:0]   cwin_strip,
  output logic [4:0]   cwin_row,
  output logic         cwin_slot,
  output logic         cwin_last
);

  // request stage, in step with the bank address flops
  logic        luma_valid_0;
  logic [5:0]  luma_rotate_0;
  logic [3:0]  luma_left_0;
  logic [3:0]  luma_right_0;
  logic        luma_out_0;
  logic [15:0] luma_side_0;
  logic [1:0]  luma_skew_0;
  logic        chroma_valid_0;
  logic [4:0]  chroma_rotate_0;
  logic [3:0]  chroma_left_0;
  logic [3:0]  chroma_right_0;
  logic        chroma_out_0;
  logic        chroma_last_0;
  logic [16:0] chroma_side_0;
  logic        chroma_skew_0;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_valid_0 <= 1'b0;
      luma_out_0 <= 1'b0;
      chroma_valid_0 <= 1'b0;
      chroma_out_0 <= 1'b0;
      chroma_last_0 <= 1'b0;
    end else begin
      luma_valid_0 <= lreq_valid;
      luma_out_0 <= lreq_valid & lreq_out;
      chroma_valid_0 <= creq_valid;
      chroma_out_0 <= creq_valid & creq_out;
      chroma_last_0 <= creq_valid & creq_out & creq_last;
    end
  end

  always_ff @(posedge clk) begin
    if (lreq_valid) begin
      luma_rotate_0 <= lreq_rotate;
      luma_left_0 <= lreq_left;
      luma_right_0 <= lreq_right;
      luma_side_0 <= {lreq_fx, lreq_fy, lreq_cand, lreq_strip, lreq_row, lreq_slot};
      luma_skew_0 <= lreq_skew;
    end
    if (creq_valid) begin
      chroma_rotate_0 <= creq_rotate;
      chroma_left_0 <= creq_left;
      chroma_right_0 <= creq_right;
      chroma_side_0 <= {creq_fx, creq_fy, creq_cand, creq_cr, creq_strip, creq_row, creq_slot};
      chroma_skew_0 <= creq_skew;
    end
  end

  // edge masks decoded while the macros read
  // The edge samples sit in the banks of the row's skew, so their selects are registered here with
  // the skew added, and the read cycle sees only a register on each select.
  logic        luma_valid_1;
  logic [5:0]  luma_rotate_1;
  logic [14:0] luma_left_mask_1;
  logic [14:0] luma_right_mask_1;
  logic [1:0]  luma_first_pair_1;
  logic [2:0]  luma_edge_1;
  logic        luma_out_1;
  logic [15:0] luma_side_1;
  logic        chroma_valid_1;
  logic [4:0]  chroma_rotate_1;
  logic [10:0] chroma_left_mask_1;
  logic [10:0] chroma_right_mask_1;
  logic        chroma_first_bank_1;
  logic [4:0]  chroma_edge_1;
  logic        chroma_out_1;
  logic        chroma_last_1;
  logic [16:0] chroma_side_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_valid_1 <= 1'b0;
      luma_out_1 <= 1'b0;
      chroma_valid_1 <= 1'b0;
      chroma_out_1 <= 1'b0;
      chroma_last_1 <= 1'b0;
    end else begin
      luma_valid_1 <= luma_valid_0;
      luma_out_1 <= luma_out_0;
      chroma_valid_1 <= chroma_valid_0;
      chroma_out_1 <= chroma_out_0;
      chroma_last_1 <= chroma_last_0;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_valid_0) begin
      luma_rotate_1 <= luma_rotate_0;
      luma_side_1 <= luma_side_0;
      luma_first_pair_1 <= luma_skew_0;
      luma_edge_1 <= luma_edge_group + {luma_skew_0, 1'b0};
      for (int i = 0; i < 15; i++) begin
        luma_left_mask_1[i] <= (4'(i) < luma_left_0);
        luma_right_mask_1[i] <= (4'(i) >= luma_right_0);
      end
    end
    if (chroma_valid_0) begin
      chroma_rotate_1 <= chroma_rotate_0;
      chroma_side_1 <= chroma_side_0;
      chroma_first_bank_1 <= chroma_skew_0;
      chroma_edge_1 <= {chroma_edge_byte[4] ^ chroma_skew_0, chroma_edge_byte[3:0]};
      for (int i = 0; i < 11; i++) begin
        chroma_left_mask_1[i] <= (4'(i) < chroma_left_0);
        chroma_right_mask_1[i] <= (4'(i) >= chroma_right_0);
      end
    end
  end

  // luma rotate and edge select
  logic [623:0] luma_extended;
  logic [367:0] luma_step5;
  logic [239:0] luma_step4;
  logic [175:0] luma_step3;
  logic [143:0] luma_step2;
  logic [127:0] luma_step1;
  logic [119:0] luma_rotated;
  logic [7:0]   luma_left_byte;
  logic [7:0]   luma_right_byte;
  logic [119:0] luma_window;

  assign luma_extended = {luma_rdata[111:0], luma_rdata};
  assign luma_step5 = luma_rotate_1[5] ? luma_extended[256 +: 368] : luma_extended[0 +: 368];
  assign luma_step4 = luma_rotate_1[4] ? luma_step5[128 +: 240] : luma_step5[0 +: 240];
  assign luma_step3 = luma_rotate_1[3] ? luma_step4[64 +: 176] : luma_step4[0 +: 176];
  assign luma_step2 = luma_rotate_1[2] ? luma_step3[32 +: 144] : luma_step3[0 +: 144];
  assign luma_step1 = luma_rotate_1[1] ? luma_step2[16 +: 128] : luma_step2[0 +: 128];
  assign luma_rotated = luma_rotate_1[0] ? luma_step1[8 +: 120] : luma_step1[0 +: 120];
  assign luma_left_byte = luma_rdata[{luma_first_pair_1, 7'd0} +: 8];
  assign luma_right_byte = luma_rdata[{luma_edge_1, 6'd56} +: 8];

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      if (luma_left_mask_1[i]) begin
        luma_window[8*i +: 8] = luma_left_byte;
      end else if (luma_right_mask_1[i]) begin
        luma_window[8*i +: 8] = luma_right_byte;
      end else begin
        luma_window[8*i +: 8] = luma_rotated[8*i +: 8];
      end
    end
  end

  // chroma rotate and edge select
  logic [335:0] chroma_extended;
  logic [207:0] chroma_step4;
  logic [143:0] chroma_step3;
  logic [111:0] chroma_step2;
  logic [95:0]  chroma_step1;
  logic [87:0]  chroma_rotated;
  logic [7:0]   chroma_left_byte;
  logic [7:0]   chroma_right_byte;
  logic [87:0]  chroma_window;

  assign chroma_extended = {chroma_rdata[79:0], chroma_rdata};
  assign chroma_step4 = chroma_rotate_1[4] ? chroma_extended[128 +: 208] : chroma_extended[0 +: 208];
  assign chroma_step3 = chroma_rotate_1[3] ? chroma_step4[64 +: 144] : chroma_step4[0 +: 144];
  assign chroma_step2 = chroma_rotate_1[2] ? chroma_step3[32 +: 112] : chroma_step3[0 +: 112];
  assign chroma_step1 = chroma_rotate_1[1] ? chroma_step2[16 +: 96] : chroma_step2[0 +: 96];
  assign chroma_rotated = chroma_rotate_1[0] ? chroma_step1[8 +: 88] : chroma_step1[0 +: 88];
  assign chroma_left_byte = chroma_rdata[{chroma_first_bank_1, 7'd0} +: 8];
  assign chroma_right_byte = chroma_rdata[{chroma_edge_1, 3'b000} +: 8];

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      if (chroma_left_mask_1[i]) begin
        chroma_window[8*i +: 8] = chroma_left_byte;
      end else if (chroma_right_mask_1[i]) begin
        chroma_window[8*i +: 8] = chroma_right_byte;
      end else begin
        chroma_window[8*i +: 8] = chroma_rotated[8*i +: 8];
      end
    end
  end

  // window row registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lwin_valid <= 1'b0;
      lwin_out <= 1'b0;
      cwin_valid <= 1'b0;
      cwin_out <= 1'b0;
      cwin_last <= 1'b0;
    end else begin
      lwin_valid <= luma_valid_1;
      lwin_out <= luma_out_1;
      cwin_valid <= chroma_valid_1;
      cwin_out <= chroma_out_1;
      cwin_last <= chroma_last_1;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_valid_1) begin
      lwin_data <= luma_window;
      {lwin_fx, lwin_fy, lwin_cand, lwin_strip, lwin_row, lwin_slot} <= luma_side_1;
    end
    if (chroma_valid_1) begin
      cwin_data <= chroma_window;
      {cwin_fx, cwin_fy, cwin_cand, cwin_cr, cwin_strip, cwin_row, cwin_slot} <= chroma_side_1;
    end
  end

  assign lwin_last = 1'b0;

  // a granted row request reaches the window register two cycles later
  assert property (@(posedge clk) disable iff (rst) $past(luma_valid_0, 2) |-> lwin_valid);
  assert property (@(posedge clk) disable iff (rst) $past(chroma_valid_0, 2) |-> cwin_valid);

endmodule
