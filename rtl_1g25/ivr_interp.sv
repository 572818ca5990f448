module ivr_interp
  import ivr_pkg::LANES;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    lwin_valid,
  input  logic [8*(LANES+7)-1:0]  lwin_data,
  input  logic                    lwin_out,
  input  logic [1:0]              lwin_fx,
  input  logic [1:0]              lwin_fy,
  input  logic [1:0]              lwin_cand,
  input  logic [2:0]              lwin_strip,
  input  logic [5:0]              lwin_row,
  input  logic                    lwin_slot,
  input  logic                    lwin_last,

  input  logic                    cwin_valid,
  input  logic [8*(LANES+3)-1:0]  cwin_data,
  input  logic                    cwin_out,
  input  logic [2:0]              cwin_fx,
  input  logic [2:0]              cwin_fy,
  input  logic [1:0]              cwin_cand,
  input  logic                    cwin_cr,
  input  logic [1:0]              cwin_strip,
  input  logic [4:0]              cwin_row,
  input  logic                    cwin_slot,
  input  logic                    cwin_last,

  output logic                    pred_valid,
  output logic [1:0]              pred_cand,
  output logic [1:0]              pred_plane,
  output logic [2:0]              pred_strip,
  output logic [5:0]              pred_row,
  output logic                    pred_slot,
  output logic                    pred_last,
  output logic [8*LANES-1:0]      pred_data,
  output logic                    interp_idle
);

  localparam int INTERP_LATENCY = 6;
  localparam int COLUMNS = LANES + 7;
  localparam int CHROMA_COLUMNS = LANES + 3;

  // row valid, one bit a stage
  // The sideband leaves two stages ahead of the samples, so that the current-view read can be
  // registered at the macros before the samples arrive.
  logic [INTERP_LATENCY-2:0] stage_valid;
  logic                      luma_out;
  logic                      out_row;

  assign luma_out = lwin_valid & lwin_out;
  assign out_row = luma_out | (cwin_valid & cwin_out);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[INTERP_LATENCY-3:0], out_row};
    end
  end

  assign pred_valid = stage_valid[INTERP_LATENCY-3];
  assign interp_idle = ~|stage_valid;

  // clock gate
  logic gate_enable;
  logic gclk;

  assign gate_enable = rst | lwin_valid | cwin_valid | (|stage_valid);

  ivr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // windows
  logic [8*COLUMNS-1:0]        luma_window [8];
  logic [8*CHROMA_COLUMNS-1:0] chroma_window [4];

  always_ff @(posedge gclk) begin
    if (lwin_valid) begin
      for (int r = 0; r < 7; r++) begin
        luma_window[r] <= luma_window[r+1];
      end
      luma_window[7] <= lwin_data;
    end
    if (cwin_valid) begin
      for (int r = 0; r < 3; r++) begin
        chroma_window[r] <= chroma_window[r+1];
      end
      chroma_window[3] <= cwin_data;
    end
  end

  // stage 0 controls
  logic [6:0] in_set;
  logic       in_mirror;
  logic [2:0] fx_0;
  logic [1:0] cand_0;
  logic [1:0] plane_0;
  logic [2:0] strip_0;
  logic [5:0] row_0;
  logic       slot_0;
  logic       last_0;

  ivr_interp_decode u_vertical_decode (
    .chroma   (~luma_out),
    .fraction (luma_out ? {1'b0, lwin_fy} : cwin_fy),
    .set      (in_set),
    .mirror   (in_mirror)
  );

  always_ff @(posedge gclk) begin
    if (luma_out) begin
      fx_0 <= {1'b0, lwin_fx};
      cand_0 <= lwin_cand;
      plane_0 <= 2'd0;
      strip_0 <= lwin_strip;
      row_0 <= lwin_row;
      slot_0 <= lwin_slot;
      last_0 <= lwin_last;
    end else begin
      fx_0 <= cwin_fx;
      cand_0 <= cwin_cand;
      plane_0 <= cwin_cr ? 2'd2 : 2'd1;
      strip_0 <= {1'b0, cwin_strip};
      row_0 <= {1'b0, cwin_row};
      slot_0 <= cwin_slot;
      last_0 <= cwin_last;
    end
  end

  // vertical pass
  // Chroma rows sit on taps 2 to 5 and chroma columns on units 2 to LANES+4, so that the chroma
  // sets, whose other taps are zero, run on the luma units. Each unit keeps its own copies of the
  // tap selects, one for each chroma tap, and registers its own filter enables, to avoid fanout trees
  // in front of the taps. The unit registers its tree after level 4 and its sum after the
  // carry-propagate add, so that the fanout to the lane pairs has a cycle of its own.
  logic [15:0] column_sum [COLUMNS];

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    logic        column_mirror;
    logic [63:0] rows;
    logic [63:0] taps;

    always_ff @(posedge gclk) begin
      column_mirror <= in_mirror;
    end

    if (j >= 2 && j <= LANES + 4) begin : g_shared
      for (genvar m = 0; m < 8; m++) begin : g_tap
        if (m >= 2 && m <= 5) begin : g_plane
          logic tap_chroma;

          always_ff @(posedge gclk) begin
            tap_chroma <= ~luma_out;
          end

          assign rows[8*m +: 8] = tap_chroma ? chroma_window[m-2][8*(j-2) +: 8] : luma_window[m][8*j +: 8];
        end else begin : g_luma
          assign rows[8*m +: 8] = luma_window[m][8*j +: 8];
        end
      end
    end else begin : g_edge
      for (genvar m = 0; m < 8; m++) begin : g_tap
        assign rows[8*m +: 8] = luma_window[m][8*j +: 8];
      end
    end

    for (genvar m = 0; m < 8; m++) begin : g_mirror
      assign taps[8*m +: 8] = column_mirror ? rows[8*(7-m) +: 8] : rows[8*m +: 8];
    end

    ivr_interp_filter #(
      .IN_WIDTH     (8),
      .SIGNED_TAPS  (1'b0),
      .SUM_WIDTH    (16),
      .ROUNDING     (0),
      .CUT_LEVEL    (4),
      .SUM_REGISTER (1'b1)
    ) u_filter (
      .clk      (gclk),
      .next_set (in_set),
      .taps     (taps),
      .sum      (column_sum[j])
    );
  end

  // stage 1 to 3 controls
  logic [2:0] fx_1;
  logic [1:0] cand_1;
  logic [1:0] plane_1;
  logic [2:0] strip_1;
  logic [5:0] row_1;
  logic       slot_1;
  logic       last_1;
  logic [2:0] fx_2;
  logic [1:0] cand_2;
  logic [1:0] plane_2;
  logic [2:0] strip_2;
  logic [5:0] row_2;
  logic       slot_2;
  logic       last_2;
  logic [6:0] next_set;
  logic       next_mirror;
  logic       output_mirror;

  always_ff @(posedge gclk) begin
    fx_1 <= fx_0;
    cand_1 <= cand_0;
    plane_1 <= plane_0;
    strip_1 <= strip_0;
    row_1 <= row_0;
    slot_1 <= slot_0;
    last_1 <= last_0;
    fx_2 <= fx_1;
    cand_2 <= cand_1;
    plane_2 <= plane_1;
    strip_2 <= strip_1;
    row_2 <= row_1;
    slot_2 <= slot_1;
    last_2 <= last_1;
  end

  ivr_interp_decode u_horizontal_decode (
    .chroma   (|plane_2),
    .fraction (fx_2),
    .set      (next_set),
    .mirror   (next_mirror)
  );

  always_ff @(posedge gclk) begin
    pred_cand <= cand_2;
    pred_plane <= plane_2;
    pred_strip <= strip_2;
    pred_row <= row_2;
    pred_slot <= slot_2;
    pred_last <= last_2;
  end

  // horizontal pass
  // Each lane pair registers its own copy of the nine vertical results that it reads, so that no
  // register drives taps all across the lanes. A mirrored set on lane i equals the plain set on lane
  // LANES-1-i over the reversed row of vertical results, so the row is reversed as it is copied and
  // the lanes are swapped back at the output. The lane's tree is registered after level 5, which
  // leaves level 6, the carry-propagate add, the swap and the clip to the last stage.
  logic        lane_mirror;
  logic [22:0] lane_sum [LANES];

  always_ff @(posedge gclk) begin
    lane_mirror <= next_mirror;
    output_mirror <= lane_mirror;
  end

  for (genvar p = 0; p < LANES / 2; p++) begin : g_pair
    logic [15:0] vertical [9];

    always_ff @(posedge gclk) begin
      for (int k = 0; k < 9; k++) begin
        vertical[k] <= next_mirror ? column_sum[COLUMNS-1-2*p-k] : column_sum[2*p+k];
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_lane
      logic [127:0] taps;

      for (genvar k = 0; k < 8; k++) begin : g_tap
        assign taps[16*k +: 16] = vertical[h+k];
      end

      ivr_interp_filter #(
        .IN_WIDTH    (16),
        .SIGNED_TAPS (1'b1),
        .SUM_WIDTH   (23),
        .ROUNDING    (2048),
        .CUT_LEVEL   (5)
      ) u_filter (
        .clk      (gclk),
        .next_set (next_set),
        .taps     (taps),
        .sum      (lane_sum[2*p+h])
      );
    end
  end

  // rounding shift and clip
  logic [10:0] rounded [LANES];
  logic [11:0] unused_fraction [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rounded[i] = output_mirror ? lane_sum[LANES-1-i][22:12] : lane_sum[i][22:12];
      unused_fraction[i] = lane_sum[i][11:0];
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < LANES; i++) begin
      if (rounded[i][10]) begin
        pred_data[8*i +: 8] <= 8'd0;
      end else if (|rounded[i][9:8]) begin
        pred_data[8*i +: 8] <= 8'd255;
      end else begin
        pred_data[8*i +: 8] <= rounded[i][7:0];
      end
    end
  end

endmodule
