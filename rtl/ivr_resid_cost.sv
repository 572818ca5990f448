module ivr_resid_cost
  import ivr_pkg::LANES;
(
  input  logic                 clk,
  input  logic                 gclk,
  input  logic                 rst,

  input  logic                 issue_valid,
  input  logic [1:0]           issue_cand,
  input  logic [1:0]           issue_plane,
  input  logic [2:0]           issue_row,
  input  logic                 issue_half,
  input  logic                 issue_last,

  input  logic [8*LANES-1:0]   pred_data,
  input  logic [16*LANES-1:0]  read_data,

  output logic                 beat_valid,
  output logic [9*LANES-1:0]   beat_residual,
  output logic [18:0]          beat_user,
  output logic                 beat_last,
  output logic                 cost_busy
);

  // stage valids: address at the macros, data out, residual, absolute sums
  logic [3:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], issue_valid};
    end
  end

  assign cost_busy = |valid;
  assign beat_valid = valid[3];

  // sideband, one register a stage
  logic [1:0] cand [4];
  logic [1:0] plane [4];
  logic [2:0] row [4];
  logic       last [4];
  logic       half [2];

  always_ff @(posedge gclk) begin
    cand[0] <= issue_cand;
    plane[0] <= issue_plane;
    row[0] <= issue_row;
    last[0] <= issue_last;
    half[0] <= issue_half;
    for (int s = 1; s < 4; s++) begin
      cand[s] <= cand[s-1];
      plane[s] <= plane[s-1];
      row[s] <= row[s-1];
      last[s] <= last[s-1];
    end
    half[1] <= half[0];
  end

  // residual
  logic [8*LANES-1:0] current;
  logic [8:0]         residual [LANES];

  assign current = half[1] ? read_data[16*LANES-1:8*LANES] : read_data[8*LANES-1:0];

  always_ff @(posedge gclk) begin
    for (int i = 0; i < LANES; i++) begin
      residual[i] <= {1'b0, current[8*i +: 8]} - {1'b0, pred_data[8*i +: 8]};
    end
  end

  // absolute values, summed four at a time
  logic [7:0] magnitude [LANES];
  logic [9:0] quad_sum [LANES/4];
  logic [9:0] quad_sum_q [LANES/4];
  logic [8:0] residual_q [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      magnitude[i] = residual[i][8] ? 8'(9'd0 - residual[i]) : residual[i][7:0];
    end
    for (int h = 0; h < LANES / 4; h++) begin
      quad_sum[h] = ({2'b0, magnitude[4*h]} + {2'b0, magnitude[4*h+1]})
                    + ({2'b0, magnitude[4*h+2]} + {2'b0, magnitude[4*h+3]});
    end
  end

  always_ff @(posedge gclk) begin
    quad_sum_q <= quad_sum;
    residual_q <= residual;
  end

  // block SAD
  logic [13:0] row_sum;
  logic [13:0] block_sad;
  logic [13:0] sad_total;

  always_comb begin
    row_sum = '0;
    for (int h = 0; h < LANES / 4; h++) begin
      row_sum = row_sum + {4'b0, quad_sum_q[h]};
    end
  end

  assign sad_total = (row[3] == 3'd0 ? 14'd0 : block_sad) + row_sum;

  always_ff @(posedge gclk) begin
    if (valid[3]) begin
      block_sad <= sad_total;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_beat
    assign beat_residual[9*i +: 9] = residual_q[i];
  end

  assign beat_user = {(row[3] == 3'd7) ? sad_total : 14'd0, plane[3], cand[3], row[3] == 3'd7};
  assign beat_last = last[3];

endmodule
