module ivr_seq_read (
  input  logic         clk,
  input  logic         rst,
  input  logic [11:0]  luma_y_limit,
  input  logic [11:0]  chroma_y_limit,
  input  logic [9:0]   alloc_job,
  // luma strip job
  input  logic         luma_valid,
  input  logic [9:0]   luma_job,
  input  logic [2:0]   luma_strip,
  input  logic [1:0]   luma_cand,
  input  logic         luma_slot,
  input  logic [1:0]   luma_picture,
  input  logic [1:0]   luma_layer,
  input  logic [1:0]   luma_fx,
  input  logic [1:0]   luma_fy,
  input  logic [5:0]   luma_rotate,
  input  logic [3:0]   luma_left,
  input  logic [3:0]   luma_right,
  input  logic [5:0]   luma_column_low,
  input  logic [5:0]   luma_column_high,
  input  logic [7:0]   luma_bank_enable,
  input  logic [7:0]   luma_bank_high,
  input  logic [14:0]  luma_row_top,
  input  logic [8:0]   luma_line_row_low,
  input  logic [8:0]   luma_line_row_high,
  output logic         luma_next,
  // chroma strip job
  input  logic         chroma_valid,
  input  logic [9:0]   chroma_job,
  input  logic [2:0]   chroma_strip,
  input  logic [1:0]   chroma_cand,
  input  logic         chroma_slot,
  input  logic         chroma_last,
  input  logic [1:0]   chroma_picture,
  input  logic [1:0]   chroma_layer,
  input  logic [2:0]   chroma_fx,
  input  logic [2:0]   chroma_fy,
  input  logic [4:0]   chroma_rotate,
  input  logic [3:0]   chroma_left,
  input  logic [3:0]   chroma_right,
  input  logic [5:0]   chroma_column_low,
  input  logic [5:0]   chroma_column_high,
  input  logic [1:0]   chroma_bank_enable,
  input  logic [1:0]   chroma_bank_high,
  input  logic [14:0]  chroma_row_top,
  input  logic [8:0]   chroma_line_row_low,
  input  logic [8:0]   chroma_line_row_high,
  output logic         chroma_next,
  // line tags
  input  logic [31:0]  slot_valid,
  input  logic [191:0] slot_column,
  input  logic [287:0] slot_line_row,
  input  logic [63:0]  slot_picture,
  input  logic [63:0]  slot_layer,
  // residual side
  input  logic [1:0]   cur_ready,
  input  logic         credit_return,
  output logic         credits_full,
  output logic         read_idle,
  // bank reads
  output logic [7:0]   luma_read,
  output logic [63:0]  luma_read_addr,
  output logic [1:0]   chroma_read,
  output logic [15:0]  chroma_read_addr,
  // window row requests
  output logic         lreq_valid,
  output logic [5:0]   lreq_rotate,
  output logic [3:0]   lreq_left,
  output logic [3:0]   lreq_right,
  output logic         lreq_out,
  output logic [1:0]   lreq_fx,
  output logic [1:0]   lreq_fy,
  output logic [1:0]   lreq_cand,
  output logic [2:0]   lreq_strip,
  output logic [5:0]   lreq_row,
  output logic         lreq_slot,
  output logic [1:0]   lreq_skew,
  output logic         creq_valid,
  output logic [4:0]   creq_rotate,
  output logic [3:0]   creq_left,
  output logic [3:0]   creq_right,
  output logic         creq_out,
  output logic [2:0]   creq_fx,
  output logic [2:0]   creq_fy,
  output logic [1:0]   creq_cand,
  output logic         creq_cr,
  output logic [1:0]   creq_strip,
  output logic [4:0]   creq_row,
  output logic         creq_slot,
  output logic         creq_last,
  output logic         creq_skew
);

  // output turn and residual credits
  logic       chroma_turn;
  logic [4:0] credits;
  logic [4:0] credits_next;
  logic       credit_available;
  logic       luma_out_allowed;
  logic       chroma_out_allowed;
  logic       luma_request;
  logic       luma_request_out;
  logic       luma_request_last;
  logic [5:0] luma_request_row;
  logic [1:0] luma_request_skew;
  logic       chroma_request;
  logic       chroma_request_out;
  logic       chroma_request_last;
  logic [4:0] chroma_request_row;
  logic [1:0] chroma_request_skew;
  logic       out_issued;
  logic       luma_idle;
  logic       chroma_idle;

  assign luma_out_allowed = !chroma_turn && credit_available;
  assign chroma_out_allowed = chroma_turn && credit_available;
  assign credits_next = credits - 5'(out_issued) + 5'(credit_return);
  assign out_issued = (luma_request && luma_request_out) || (chroma_request && chroma_request_out);

  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_turn <= 1'b0;
      credits <= 5'd16;
      credit_available <= 1'b1;
      credits_full <= 1'b1;
      read_idle <= 1'b1;
    end else begin
      if ((luma_request && luma_request_last) || (chroma_request && chroma_request_last)) begin
        chroma_turn <= !chroma_turn;
      end
      credits <= credits_next;
      credit_available <= credits_next != 5'd0;
      credits_full <= credits_next == 5'd16;
      read_idle <= luma_idle && chroma_idle;
    end
  end

  // luma strips
  logic [63:0] luma_bank_addr;

  ivr_seq_strip #(.CHROMA(1'b0)) u_luma (
    .clk               (clk),
    .rst               (rst),
    .y_limit           (luma_y_limit),
    .job_valid         (luma_valid),
    .job               (luma_job),
    .alloc_job         (alloc_job),
    .job_cr            (1'b0),
    .job_slot          (luma_slot),
    .job_picture       (luma_picture),
    .job_layer         (luma_layer),
    .job_column_low    (luma_column_low),
    .job_column_high   (luma_column_high),
    .job_bank_enable   (luma_bank_enable),
    .job_bank_high     (luma_bank_high),
    .job_row_top       (luma_row_top),
    .job_line_row_low  (luma_line_row_low),
    .job_line_row_high (luma_line_row_high),
    .job_next          (luma_next),
    .slot_valid        (slot_valid),
    .slot_column       (slot_column),
    .slot_line_row     (slot_line_row),
    .slot_picture      (slot_picture),
    .slot_layer        (slot_layer),
    .cur_ready         (cur_ready),
    .out_allowed       (luma_out_allowed),
    .request           (luma_request),
    .request_out       (luma_request_out),
    .request_last_out  (luma_request_last),
    .request_row       (luma_request_row),
    .request_skew      (luma_request_skew),
    .bank_read         (luma_read),
    .bank_addr         (luma_bank_addr),
    .engine_idle       (luma_idle)
  );

  assign luma_read_addr = luma_bank_addr;

  // chroma strips

  ivr_seq_strip #(.CHROMA(1'b1)) u_chroma (
    .clk               (clk),
    .rst               (rst),
    .y_limit           (chroma_y_limit),
    .job_valid         (chroma_valid),
    .job               (chroma_job),
    .alloc_job         (alloc_job),
    .job_cr            (chroma_strip[2]),
    .job_slot          (chroma_slot),
    .job_picture       (chroma_picture),
    .job_layer         (chroma_layer),
    .job_column_low    (chroma_column_low),
    .job_column_high   (chroma_column_high),
    .job_bank_enable   (chroma_bank_enable),
    .job_bank_high     (chroma_bank_high),
    .job_row_top       (chroma_row_top),
    .job_line_row_low  (chroma_line_row_low),
    .job_line_row_high (chroma_line_row_high),
    .job_next          (chroma_next),
    .slot_valid        (slot_valid),
    .slot_column       (slot_column),
    .slot_line_row     (slot_line_row),
    .slot_picture      (slot_picture),
    .slot_layer        (slot_layer),
    .cur_ready         (cur_ready),
    .out_allowed       (chroma_out_allowed),
    .request           (chroma_request),
    .request_out       (chroma_request_out),
    .request_last_out  (chroma_request_last),
    .request_row       (chroma_request_row),
    .request_skew      (chroma_request_skew),
    .bank_read         (chroma_read),
    .bank_addr         (chroma_read_addr),
    .engine_idle       (chroma_idle)
  );

  // window row requests
  // The banks return a skewed row turned by 16 bytes for each step of its skew, so the rotate
  // amount takes the skew on here, in the request cycle, and not in the read cycle.
  assign lreq_valid = luma_request;
  assign lreq_rotate = {luma_rotate[5:4] + luma_request_skew, luma_rotate[3:0]};
  assign lreq_left = luma_left;
  assign lreq_right = luma_right;
  assign lreq_out = luma_request_out;
  assign lreq_fx = luma_fx;
  assign lreq_fy = luma_fy;
  assign lreq_cand = luma_cand;
  assign lreq_strip = luma_strip;
  assign lreq_row = luma_request_row;
  assign lreq_slot = luma_slot;
  assign lreq_skew = luma_request_skew;

  assign creq_valid = chroma_request;
  assign creq_rotate = {chroma_rotate[4] ^ chroma_request_skew[0], chroma_rotate[3:0]};
  assign creq_left = chroma_left;
  assign creq_right = chroma_right;
  assign creq_out = chroma_request_out;
  assign creq_fx = chroma_fx;
  assign creq_fy = chroma_fy;
  assign creq_cand = chroma_cand;
  assign creq_cr = chroma_strip[2];
  assign creq_strip = chroma_strip[1:0];
  assign creq_row = chroma_request_row;
  assign creq_slot = chroma_slot;
  assign creq_last = chroma_last && chroma_request_last;
  assign creq_skew = chroma_request_skew[0];

endmodule
