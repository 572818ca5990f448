module ivr_resid
  import ivr_pkg::LANES;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 cfg_apply,

  input  logic                 pred_valid,
  input  logic [1:0]           pred_cand,
  input  logic [1:0]           pred_plane,
  input  logic [2:0]           pred_strip,
  input  logic [5:0]           pred_row,
  input  logic                 pred_slot,
  input  logic                 pred_last,
  input  logic [8*LANES-1:0]   pred_data,
  input  logic                 interp_idle,

  input  logic                 cur_tvalid,
  output logic                 cur_tready,
  input  logic [16*LANES-1:0]  cur_tdata,
  input  logic                 cur_tlast,

  output logic                 res_tvalid,
  input  logic                 res_tready,
  output logic [16*LANES-1:0]  res_tdata,
  output logic [18:0]          res_tuser,
  output logic                 res_tlast,

  output logic                 credit_return,
  output logic [1:0]           cur_ready,
  output logic                 stream_error,
  output logic                 resid_idle
);

  // clock gate
  logic cost_busy;
  logic gate_enable;
  logic gclk;

  assign gate_enable = rst | pred_valid | cost_busy;

  ivr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // current-view word of the row
  logic [8:0] read_offset;
  logic [1:0] read_bank;
  logic [7:0] read_address;
  logic [2:0] read_busy;

  always_comb begin
    case (pred_plane)
      2'd0: read_offset = {1'b0, pred_row, pred_strip[2:1]};
      2'd1: read_offset = {3'b100, pred_row[4:0], pred_strip[1]};
      default: read_offset = {3'b101, pred_row[4:0], pred_strip[1]};
    endcase
  end

  ivr_resid_address u_read_address (
    .slot    (pred_slot),
    .offset  (read_offset),
    .bank    (read_bank),
    .address (read_address)
  );

  for (genvar b = 0; b < 3; b++) begin : g_busy
    assign read_busy[b] = pred_valid & (read_bank == 2'(b));
  end

  // current-view stream
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         release_slot;
  logic         store_idle;

  ivr_resid_store u_store (
    .clk           (clk),
    .rst           (rst),
    .cfg_apply     (cfg_apply),
    .cur_tvalid    (cur_tvalid),
    .cur_tready    (cur_tready),
    .cur_tdata     (cur_tdata),
    .cur_tlast     (cur_tlast),
    .read_busy     (read_busy),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .release_slot  (release_slot),
    .cur_ready     (cur_ready),
    .stream_error  (stream_error),
    .store_idle    (store_idle)
  );

  // current-view macros
  logic [16*LANES-1:0] read_data;

  ivr_resid_banks u_banks (
    .clk           (clk),
    .rst           (rst),
    .read_valid    (pred_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data)
  );

  // residual and SAD
  logic               beat_valid;
  logic [9*LANES-1:0] beat_residual;
  logic [18:0]        beat_user;
  logic               beat_last;

  ivr_resid_cost u_cost (
    .clk           (clk),
    .gclk          (gclk),
    .rst           (rst),
    .issue_valid   (pred_valid),
    .issue_cand    (pred_cand),
    .issue_plane   (pred_plane),
    .issue_row     (pred_row[2:0]),
    .issue_half    (pred_strip[0]),
    .issue_last    (pred_last),
    .pred_data     (pred_data),
    .read_data     (read_data),
    .beat_valid    (beat_valid),
    .beat_residual (beat_residual),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .cost_busy     (cost_busy)
  );

  // output FIFO
  logic pop;
  logic fifo_empty;

  ivr_resid_fifo u_fifo (
    .clk           (clk),
    .gclk          (gclk),
    .rst           (rst),
    .push          (beat_valid),
    .push_residual (beat_residual),
    .push_user     (beat_user),
    .push_last     (beat_last),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tdata     (res_tdata),
    .res_tuser     (res_tuser),
    .res_tlast     (res_tlast),
    .pop           (pop),
    .fifo_empty    (fifo_empty)
  );

  assign release_slot = pop & res_tlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

  assign resid_idle = interp_idle & ~cost_busy & fifo_empty & store_idle;

endmodule
