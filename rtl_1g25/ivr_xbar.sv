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
  // The edge select is taken from the configuration with each request, so that the select lines start
  // at a register beside the rotate.
  logic        luma_valid_0;
  logic [5:0]  luma_rotate_0;
  logic [3:0]  luma_left_0;
  logic [3:0]  luma_right_0;
  logic [2:0]  luma_edge_0;
  logic [1:0]  luma_skew_0;
  logic        luma_out_0;
  logic [15:0] luma_side_0;
  logic        chroma_valid_0;
  logic [4:0]  chroma_rotate_0;
  logic [3:0]  chroma_left_0;
  logic [3:0]  chroma_right_0;
  logic [4:0]  chroma_edge_0;
  logic        chroma_skew_0;
  logic        chroma_out_0;
  logic        chroma_last_0;
  logic [16:0] chroma_side_0;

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
      luma_edge_0 <= luma_edge_group;
      luma_skew_0 <= lreq_skew;
      luma_side_0 <= {lreq_fx, lreq_fy, lreq_cand, lreq_strip, lreq_row, lreq_slot};
    end
    if (creq_valid) begin
      chroma_rotate_0 <= creq_rotate;
      chroma_left_0 <= creq_left;
      chroma_right_0 <= creq_right;
      chroma_edge_0 <= chroma_edge_byte;
      chroma_skew_0 <= creq_skew;
      chroma_side_0 <= {creq_fx, creq_fy, creq_cand, creq_cr, creq_strip, creq_row, creq_slot};
    end
  end

  // macro read, data registered at the banks
  // The edge samples sit in the banks of the row's skew, so the skew is added to their selects here.
  logic        luma_valid_1;
  logic [5:0]  luma_rotate_1;
  logic [3:0]  luma_left_1;
  logic [3:0]  luma_right_1;
  logic [2:0]  luma_edge_1;
  logic [1:0]  luma_first_pair_1;
  logic        luma_out_1;
  logic [15:0] luma_side_1;
  logic        chroma_valid_1;
  logic [4:0]  chroma_rotate_1;
  logic [3:0]  chroma_left_1;
  logic [3:0]  chroma_right_1;
  logic [4:0]  chroma_edge_1;
  logic        chroma_first_bank_1;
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
      luma_left_1 <= luma_left_0;
      luma_right_1 <= luma_right_0;
      luma_edge_1 <= luma_edge_0 + {luma_skew_0, 1'b0};
      luma_first_pair_1 <= luma_skew_0;
      luma_side_1 <= luma_side_0;
    end
    if (chroma_valid_0) begin
      chroma_rotate_1 <= chroma_rotate_0;
      chroma_left_1 <= chroma_left_0;
      chroma_right_1 <= chroma_right_0;
      chroma_edge_1 <= {chroma_edge_0[4] ^ chroma_skew_0, chroma_edge_0[3:0]};
      chroma_first_bank_1 <= chroma_skew_0;
      chroma_side_1 <= chroma_side_0;
    end
  end

  // edge masks decoded while the banks' data is registered
  // Each bit of the rotate amount is registered in one copy for every 32 bits of its step, to avoid
  // a buffer tree on the select lines.
  logic        luma_valid_2;
  logic [3:0]  luma_select_0;
  logic [3:0]  luma_select_1;
  logic [4:0]  luma_select_2;
  logic [5:0]  luma_select_3;
  logic [7:0]  luma_select_4;
  logic [11:0] luma_select_5;
  logic [14:0] luma_left_mask_2;
  logic [14:0] luma_right_mask_2;
  logic [2:0]  luma_edge_2;
  logic [1:0]  luma_first_pair_2;
  logic        luma_out_2;
  logic [15:0] luma_side_2;
  logic        chroma_valid_2;
  logic [2:0]  chroma_select_0;
  logic [2:0]  chroma_select_1;
  logic [3:0]  chroma_select_2;
  logic [4:0]  chroma_select_3;
  logic [6:0]  chroma_select_4;
  logic [10:0] chroma_left_mask_2;
  logic [10:0] chroma_right_mask_2;
  logic [4:0]  chroma_edge_2;
  logic        chroma_first_bank_2;
  logic        chroma_out_2;
  logic        chroma_last_2;
  logic [16:0] chroma_side_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_valid_2 <= 1'b0;
      luma_out_2 <= 1'b0;
      chroma_valid_2 <= 1'b0;
      chroma_out_2 <= 1'b0;
      chroma_last_2 <= 1'b0;
    end else begin
      luma_valid_2 <= luma_valid_1;
      luma_out_2 <= luma_out_1;
      chroma_valid_2 <= chroma_valid_1;
      chroma_out_2 <= chroma_out_1;
      chroma_last_2 <= chroma_last_1;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_valid_1) begin
      luma_select_0 <= {4{luma_rotate_1[0]}};
      luma_select_1 <= {4{luma_rotate_1[1]}};
      luma_select_2 <= {5{luma_rotate_1[2]}};
      luma_select_3 <= {6{luma_rotate_1[3]}};
      luma_select_4 <= {8{luma_rotate_1[4]}};
      luma_select_5 <= {12{luma_rotate_1[5]}};
      luma_side_2 <= luma_side_1;
      for (int i = 0; i < 15; i++) begin
        luma_left_mask_2[i] <= (4'(i) < luma_left_1);
        luma_right_mask_2[i] <= (4'(i) >= luma_right_1);
      end
      luma_edge_2 <= luma_edge_1;
      luma_first_pair_2 <= luma_first_pair_1;
    end
    if (chroma_valid_1) begin
      chroma_select_0 <= {3{chroma_rotate_1[0]}};
      chroma_select_1 <= {3{chroma_rotate_1[1]}};
      chroma_select_2 <= {4{chroma_rotate_1[2]}};
      chroma_select_3 <= {5{chroma_rotate_1[3]}};
      chroma_select_4 <= {7{chroma_rotate_1[4]}};
      chroma_side_2 <= chroma_side_1;
      for (int i = 0; i < 11; i++) begin
        chroma_left_mask_2[i] <= (4'(i) < chroma_left_1);
        chroma_right_mask_2[i] <= (4'(i) >= chroma_right_1);
      end
      chroma_edge_2 <= chroma_edge_1;
      chroma_first_bank_2 <= chroma_first_bank_1;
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

  for (genvar c = 0; c < 12; c++) begin : g_luma_step5
    localparam int BITS = 368 - 32 * c < 32 ? 368 - 32 * c : 32;

    assign luma_step5[32*c +: BITS] = luma_select_5[c] ? luma_extended[256 + 32*c +: BITS] : luma_extended[32*c +: BITS];
  end

  for (genvar c = 0; c < 8; c++) begin : g_luma_step4
    localparam int BITS = 240 - 32 * c < 32 ? 240 - 32 * c : 32;

    assign luma_step4[32*c +: BITS] = luma_select_4[c] ? luma_step5[128 + 32*c +: BITS] : luma_step5[32*c +: BITS];
  end

  for (genvar c = 0; c < 6; c++) begin : g_luma_step3
    localparam int BITS = 176 - 32 * c < 32 ? 176 - 32 * c : 32;

    assign luma_step3[32*c +: BITS] = luma_select_3[c] ? luma_step4[64 + 32*c +: BITS] : luma_step4[32*c +: BITS];
  end

  for (genvar c = 0; c < 5; c++) begin : g_luma_step2
    localparam int BITS = 144 - 32 * c < 32 ? 144 - 32 * c : 32;

    assign luma_step2[32*c +: BITS] = luma_select_2[c] ? luma_step3[32 + 32*c +: BITS] : luma_step3[32*c +: BITS];
  end

  for (genvar c = 0; c < 4; c++) begin : g_luma_step1
    localparam int BITS = 128 - 32 * c < 32 ? 128 - 32 * c : 32;

    assign luma_step1[32*c +: BITS] = luma_select_1[c] ? luma_step2[16 + 32*c +: BITS] : luma_step2[32*c +: BITS];
  end

  for (genvar c = 0; c < 4; c++) begin : g_luma_rotated
    localparam int BITS = 120 - 32 * c < 32 ? 120 - 32 * c : 32;

    assign luma_rotated[32*c +: BITS] = luma_select_0[c] ? luma_step1[8 + 32*c +: BITS] : luma_step1[32*c +: BITS];
  end

  assign luma_left_byte = luma_rdata[{luma_first_pair_2, 7'd0} +: 8];
  assign luma_right_byte = luma_rdata[{luma_edge_2, 6'd56} +: 8];

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      if (luma_left_mask_2[i]) begin
        luma_window[8*i +: 8] = luma_left_byte;
      end else if (luma_right_mask_2[i]) begin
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

  for (genvar c = 0; c < 7; c++) begin : g_chroma_step4
    localparam int BITS = 208 - 32 * c < 32 ? 208 - 32 * c : 32;

    assign chroma_step4[32*c +: BITS] = chroma_select_4[c] ? chroma_extended[128 + 32*c +: BITS] : chroma_extended[32*c +: BITS];
  end

  for (genvar c = 0; c < 5; c++) begin : g_chroma_step3
    localparam int BITS = 144 - 32 * c < 32 ? 144 - 32 * c : 32;

    assign chroma_step3[32*c +: BITS] = chroma_select_3[c] ? chroma_step4[64 + 32*c +: BITS] : chroma_step4[32*c +: BITS];
  end

  for (genvar c = 0; c < 4; c++) begin : g_chroma_step2
    localparam int BITS = 112 - 32 * c < 32 ? 112 - 32 * c : 32;

    assign chroma_step2[32*c +: BITS] = chroma_select_2[c] ? chroma_step3[32 + 32*c +: BITS] : chroma_step3[32*c +: BITS];
  end

  for (genvar c = 0; c < 3; c++) begin : g_chroma_step1
    localparam int BITS = 96 - 32 * c < 32 ? 96 - 32 * c : 32;

    assign chroma_step1[32*c +: BITS] = chroma_select_1[c] ? chroma_step2[16 + 32*c +: BITS] : chroma_step2[32*c +: BITS];
  end

  for (genvar c = 0; c < 3; c++) begin : g_chroma_rotated
    localparam int BITS = 88 - 32 * c < 32 ? 88 - 32 * c : 32;

    assign chroma_rotated[32*c +: BITS] = chroma_select_0[c] ? chroma_step1[8 + 32*c +: BITS] : chroma_step1[32*c +: BITS];
  end

  assign chroma_left_byte = chroma_rdata[{chroma_first_bank_2, 7'd0} +: 8];
  assign chroma_right_byte = chroma_rdata[{chroma_edge_2, 3'b000} +: 8];

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      if (chroma_left_mask_2[i]) begin
        chroma_window[8*i +: 8] = chroma_left_byte;
      end else if (chroma_right_mask_2[i]) begin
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
      lwin_valid <= luma_valid_2;
      lwin_out <= luma_out_2;
      cwin_valid <= chroma_valid_2;
      cwin_out <= chroma_out_2;
      cwin_last <= chroma_last_2;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_valid_2) begin
      lwin_data <= luma_window;
      {lwin_fx, lwin_fy, lwin_cand, lwin_strip, lwin_row, lwin_slot} <= luma_side_2;
    end
    if (chroma_valid_2) begin
      cwin_data <= chroma_window;
      {cwin_fx, cwin_fy, cwin_cand, cwin_cr, cwin_strip, cwin_row, cwin_slot} <= chroma_side_2;
    end
  end

  assign lwin_last = 1'b0;

  // cache hit: a granted row request is in the window register exactly four cycles later
  assert property (@(posedge clk) disable iff (rst) $past(lreq_valid, 4) |-> lwin_valid);
  assert property (@(posedge clk) disable iff (rst) lwin_valid |-> $past(lreq_valid, 4));
  assert property (@(posedge clk) disable iff (rst) $past(creq_valid, 4) |-> cwin_valid);
  assert property (@(posedge clk) disable iff (rst) cwin_valid |-> $past(creq_valid, 4));

endmodule
