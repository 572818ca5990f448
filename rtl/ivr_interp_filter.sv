module ivr_interp_filter #(
  parameter int IN_WIDTH = 9,
  parameter int SUM_WIDTH = 16,
  parameter int ROUNDING = 0
) (
  input  logic                  clk,
  input  logic [8*IN_WIDTH-1:0] taps,
  input  logic [6:0]            set,
  input  logic                  mirror,
  output logic [SUM_WIDTH-1:0]  sum
);

  logic integer_set;
  logic luma_quarter;
  logic luma_half;
  logic chroma_1;
  logic chroma_2;
  logic chroma_3;
  logic chroma_4;

  assign integer_set = set[0];
  assign luma_quarter = set[1];
  assign luma_half = set[2];
  assign chroma_1 = set[3];
  assign chroma_2 = set[4];
  assign chroma_3 = set[5];
  assign chroma_4 = set[6];

  function automatic logic [SUM_WIDTH-1:0] pick(input logic [SUM_WIDTH-1:0] value, input logic enable,
                                                input int shift);
    pick = enable ? value << shift : '0;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] negate(input logic [SUM_WIDTH-1:0] value, input logic enable);
    negate = value ^ {SUM_WIDTH{enable}};
  endfunction

  // mirrored taps
  logic [IN_WIDTH-1:0]  selected [8];
  logic [SUM_WIDTH-1:0] q [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      selected[k] = mirror ? taps[(7-k)*IN_WIDTH +: IN_WIDTH] : taps[k*IN_WIDTH +: IN_WIDTH];
      q[k] = {{(SUM_WIDTH-IN_WIDTH){selected[k][IN_WIDTH-1]}}, selected[k]};
    end
  end

  // partial products
  // Negative terms are inverted only, and the missing ones are added back in term 15 together with
  // the rounding constant, so no term needs its own carry chain.
  logic [SUM_WIDTH-1:0] term [16];

  always_comb begin
    term[0] = negate(pick(q[0], luma_quarter | luma_half, 0), luma_quarter | luma_half);
    term[1] = pick(q[1], luma_quarter | luma_half, 2);

    term[2] = negate(pick(q[2], luma_quarter | luma_half, 3) | pick(q[2], chroma_1, 1)
                     | pick(q[2], chroma_2 | chroma_3 | chroma_4, 2),
                     ~integer_set);
    term[3] = negate(pick(q[2], luma_quarter | luma_half | chroma_3, 1), luma_quarter | luma_half | chroma_3);
    term[4] = negate(pick(q[2], luma_half, 0), luma_half);

    term[5] = pick(q[3], integer_set | luma_quarter | chroma_1 | chroma_2 | chroma_3, 6)
              | pick(q[3], luma_half | chroma_4, 5);
    term[6] = negate(pick(q[3], luma_quarter | luma_half | chroma_1 | chroma_2, 3) | pick(q[3], chroma_3, 4)
                     | pick(q[3], chroma_4, 2),
                     luma_quarter | chroma_1 | chroma_2 | chroma_3);
    term[7] = negate(pick(q[3], luma_quarter | chroma_1 | chroma_2 | chroma_3, 1), chroma_2 | chroma_3);

    term[8] = pick(q[4], luma_quarter | chroma_2, 4) | pick(q[4], luma_half | chroma_3 | chroma_4, 5)
              | pick(q[4], chroma_1, 3);
    term[9] = negate(pick(q[4], luma_quarter, 0) | pick(q[4], luma_half, 3) | pick(q[4], chroma_1, 1)
                     | pick(q[4], chroma_3 | chroma_4, 2),
                     chroma_3);

    term[10] = negate(pick(q[5], luma_quarter | chroma_3 | chroma_4, 2) | pick(q[5], luma_half, 3)
                      | pick(q[5], chroma_1 | chroma_2, 1),
                      ~integer_set);
    term[11] = negate(pick(q[5], luma_quarter, 0) | pick(q[5], luma_half, 1), luma_quarter | luma_half);
    term[12] = negate(pick(q[5], luma_half, 0), luma_half);

    term[13] = pick(q[6], luma_quarter, 0) | pick(q[6], luma_half, 2);
    term[14] = negate(pick(q[7], luma_half, 0), luma_half);

    term[15] = SUM_WIDTH'(ROUNDING)
               + (({SUM_WIDTH{luma_quarter | chroma_3}} & SUM_WIDTH'(6))
                  | ({SUM_WIDTH{luma_half}} & SUM_WIDTH'(8))
                  | ({SUM_WIDTH{chroma_1}} & SUM_WIDTH'(3))
                  | ({SUM_WIDTH{chroma_2}} & SUM_WIDTH'(4))
                  | ({SUM_WIDTH{chroma_4}} & SUM_WIDTH'(2)));
  end

  // adder tree, two levels a stage
  logic [SUM_WIDTH-1:0] quad [4];
  logic [SUM_WIDTH-1:0] quad_q [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      quad[j] = (term[4*j] + term[4*j+1]) + (term[4*j+2] + term[4*j+3]);
    end
  end

  always_ff @(posedge clk) begin
    quad_q <= quad;
  end

  assign sum = (quad_q[0] + quad_q[1]) + (quad_q[2] + quad_q[3]);

endmodule
