module ivr_seq_job #(
  parameter bit WINDOW = 1'b1,
  parameter int BANKS = 8,
  parameter int ROTATE_BITS = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        in_valid,
  input  logic        chroma,
  input  logic [5:0]  tile_x,
  input  logic [5:0]  tile_y,
  input  logic [2:0]  strip,
  input  logic [11:0] dvx_integer,
  input  logic [7:0]  dvy_integer,
  input  logic [12:0] luma_x_limit,
  input  logic [12:0] luma_y_limit,
  input  logic [12:0] chroma_x_limit,
  input  logic [12:0] chroma_y_limit,
  output logic        out_valid,
  output logic [ROTATE_BITS-1:0] rotate,
  output logic [3:0]  left,
  output logic [3:0]  right,
  output logic [5:0]  column_low,
  output logic [5:0]  column_high,
  output logic [BANKS-1:0] bank_enable,
  output logic [BANKS-1:0] bank_high,
  output logic [14:0] row_top,
  output logic [8:0]  line_row_low,
  output logic [8:0]  line_row_high
);

  // stage a: window origin and ends, each a sum of the tile position, the vector and a constant
  logic signed [14:0] base_x;
  logic signed [14:0] base_y;
  logic signed [14:0] step_x;
  logic signed [14:0] step_y;
  logic        [12:0] x_limit;

  assign base_x = chroma ? $signed({4'b0000, tile_x, strip[1:0], 3'b000}) : $signed({3'b000, tile_x, strip, 3'b000});
  assign base_y = chroma ? $signed({4'b0000, tile_y, 5'b00000}) : $signed({3'b000, tile_y, 6'b000000});
  assign step_x = chroma ? 15'($signed(dvx_integer[11:1])) : 15'($signed(dvx_integer));
  assign step_y = chroma ? 15'($signed(dvy_integer[7:1])) : 15'($signed(dvy_integer));
  assign x_limit = chroma ? chroma_x_limit : luma_x_limit;

  logic               valid_a;
  logic               chroma_a;
  logic signed [14:0] x_a;
  logic signed [14:0] x_end_a;
  logic signed [14:0] y_a;
  logic signed [14:0] y_end_a;
  logic        [12:0] x_limit_a;
  logic        [12:0] y_limit_a;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    chroma_a <= chroma;
    x_a <= base_x + step_x - (chroma ? 15'sd1 : 15'sd3);
    x_end_a <= base_x + step_x + (chroma ? 15'sd9 : 15'sd11);
    y_a <= base_y + step_y - (chroma ? 15'sd1 : 15'sd3);
    y_end_a <= base_y + step_y + (chroma ? 15'sd33 : 15'sd67);
    x_limit_a <= x_limit;
    y_limit_a <= chroma ? chroma_y_limit : luma_y_limit;
  end

  // stage b: clamps to the picture
  logic [9:0] y_first;
  logic [9:0] y_last;

  function automatic logic [11:0] clamp_to(input logic signed [14:0] value, input logic [12:0] limit);
    if (value < 0) begin
      return 12'd0;
    end else if (value > $signed({2'b00, limit})) begin
      return 12'(limit);
    end else begin
      return 12'(value);
    end
  endfunction

  // x in groups of eight, y in groups of four
  function automatic logic [8:0] clamp_group(input logic signed [14:0] value, input logic [12:0] limit);
    return 9'(clamp_to(value, limit) >> 3);
  endfunction

  function automatic logic [9:0] clamp_quad(input logic signed [14:0] value, input logic [12:0] limit);
    return 10'(clamp_to(value, limit) >> 2);
  endfunction

  assign y_first = clamp_quad(y_a, y_limit_a);
  assign y_last = clamp_quad(y_end_a, y_limit_a);

  logic       valid_b;
  logic       chroma_b;
  logic [9:0] y_first_b;
  logic [9:0] y_last_b;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    chroma_b <= chroma_a;
    y_first_b <= y_first;
    y_last_b <= y_last;
  end

  // stage c: line columns and line rows
  logic [5:0] column_first;
  logic [5:0] column_last;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    column_low <= column_first;
    column_high <= column_last;
    line_row_low <= chroma_b ? y_first_b[8:0] : y_first_b[9:1];
    line_row_high <= chroma_b ? y_last_b[8:0] : y_last_b[9:1];
  end

  // window origin, edges and bank steering, which the allocator does not need
  if (WINDOW) begin : g_window
    logic signed [14:0]     x_room_a;
    logic signed [14:0]     x_left_edge;
    logic [ROTATE_BITS-1:0] rotate_b;
    logic [3:0]             left_b;
    logic [3:0]             right_b;
    logic [8:0]             x_first_b;
    logic [8:0]             x_last_b;
    logic [14:0]            row_top_b;
    logic [2:0]             group_first;
    logic [2:0]             group_last;
    logic                   crossing;

    always_ff @(posedge clk) begin
      x_room_a <= $signed({2'b00, x_limit}) - base_x - step_x + (chroma ? 15'sd1 : 15'sd3);
    end

    assign x_left_edge = chroma_a ? -15'sd10 : -15'sd14;

    always_ff @(posedge clk) begin
      if (x_a < x_left_edge) begin
        rotate_b <= x_left_edge[ROTATE_BITS-1:0];
      end else if (x_room_a < 0) begin
        rotate_b <= x_limit_a[ROTATE_BITS-1:0];
      end else begin
        rotate_b <= x_a[ROTATE_BITS-1:0];
      end
      if (x_a <= x_left_edge) begin
        left_b <= chroma_a ? 4'd10 : 4'd14;
      end else if (x_a < 0) begin
        left_b <= 4'(-x_a);
      end else begin
        left_b <= 4'd0;
      end
      if (x_room_a <= 0) begin
        right_b <= 4'd1;
      end else if (x_room_a < 15'sd14) begin
        right_b <= 4'(x_room_a) + 4'd1;
      end else begin
        right_b <= 4'd15;
      end
      x_first_b <= clamp_group(x_a, x_limit_a);
      x_last_b <= clamp_group(x_end_a, x_limit_a);
      row_top_b <= y_a;
    end

    assign column_first = chroma_b ? x_first_b[7:2] : x_first_b[8:3];
    assign column_last = chroma_b ? x_last_b[7:2] : x_last_b[8:3];
    assign group_first = chroma_b ? {2'b00, x_first_b[1]} : x_first_b[2:0];
    assign group_last = chroma_b ? {2'b00, x_last_b[1]} : x_last_b[2:0];
    assign crossing = column_first != column_last;

    always_ff @(posedge clk) begin
      rotate <= chroma_b ? ROTATE_BITS'(rotate_b[4:0]) : rotate_b;
      left <= left_b;
      right <= right_b;
      for (int g = 0; g < BANKS; g++) begin
        if (crossing) begin
          bank_enable[g] <= (3'(g) >= group_first) || (3'(g) <= group_last);
          bank_high[g] <= 3'(g) <= group_last;
        end else begin
          bank_enable[g] <= (3'(g) >= group_first) && (3'(g) <= group_last);
          bank_high[g] <= 1'b0;
        end
      end
      row_top <= row_top_b;
    end
  end else begin : g_lines_only
    logic [8:2] x_first_b;
    logic [8:2] x_last_b;

    always_ff @(posedge clk) begin
      x_first_b <= 7'(clamp_group(x_a, x_limit_a) >> 2);
      x_last_b <= 7'(clamp_group(x_end_a, x_limit_a) >> 2);
    end

    assign column_first = chroma_b ? x_first_b[7:2] : x_first_b[8:3];
    assign column_last = chroma_b ? x_last_b[7:2] : x_last_b[8:3];
    assign rotate = '0;
    assign left = '0;
    assign right = '0;
    assign bank_enable = '0;
    assign bank_high = '0;
    assign row_top = '0;
  end

endmodule
