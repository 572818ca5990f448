module ivr_interp_filter #(
  parameter int IN_WIDTH = 9,
  parameter int SUM_WIDTH = 16,
  parameter int ROUNDING = 0,
  parameter bit LOW_BITS = 1
) (
  input  logic                  clk,
  input  logic [8*IN_WIDTH-1:0] taps,
  input  logic [6:0]            set,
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

  // taps, sign-extended
  logic [SUM_WIDTH-1:0] q [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      q[k] = {{(SUM_WIDTH-IN_WIDTH){taps[k*IN_WIDTH+IN_WIDTH-1]}}, taps[k*IN_WIDTH +: IN_WIDTH]};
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

  // carry-save tree, registered as sum and carry
  function automatic logic [2*SUM_WIDTH-1:0] compress(input logic [SUM_WIDTH-1:0] a, input logic [SUM_WIDTH-1:0] b,
                                                      input logic [SUM_WIDTH-1:0] c);
    logic [SUM_WIDTH-2:0] carry;
    carry = (a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0])
            | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]);
    compress = {carry, 1'b0, a ^ b ^ c};
  endfunction

  logic [SUM_WIDTH-1:0] level_1 [11];
  logic [SUM_WIDTH-1:0] level_2 [8];
  logic [SUM_WIDTH-1:0] level_3 [6];
  logic [SUM_WIDTH-1:0] level_4 [4];
  logic [SUM_WIDTH-1:0] level_5 [3];
  logic [SUM_WIDTH-1:0] level_6 [2];
  logic [SUM_WIDTH-1:2] saved_carry;

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      {level_1[2*g+1], level_1[2*g]} = compress(term[3*g], term[3*g+1], term[3*g+2]);
    end
    level_1[10] = term[15];
    for (int g = 0; g < 3; g++) begin
      {level_2[2*g+1], level_2[2*g]} = compress(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end
    level_2[6] = level_1[9];
    level_2[7] = level_1[10];
    for (int g = 0; g < 2; g++) begin
      {level_3[2*g+1], level_3[2*g]} = compress(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
    end
    level_3[4] = level_2[6];
    level_3[5] = level_2[7];
    for (int g = 0; g < 2; g++) begin
      {level_4[2*g+1], level_4[2*g]} = compress(level_3[3*g], level_3[3*g+1], level_3[3*g+2]);
    end
    {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];
    {level_6[1], level_6[0]} = compress(level_5[0], level_5[1], level_5[2]);
  end

  // The last carry vector has two low zero bits (its bit 1 is the majority of a sum and two carries),
  // so they are not registered.
  always_ff @(posedge clk) begin
    saved_carry <= level_6[1][SUM_WIDTH-1:2];
  end

  // Result bits 1 and 0 come from the sum vector alone and carry nothing into the bits above, so a
  // user that drops them (LOW_BITS = 0) gets zeros there and their registers are left out.
  if (LOW_BITS) begin : g_low_bits
    logic [SUM_WIDTH-1:0] saved_sum;

    always_ff @(posedge clk) begin
      saved_sum <= level_6[0];
    end

    assign sum = saved_sum + {saved_carry, 2'b0};
  end else begin : g_no_low_bits
    logic [SUM_WIDTH-1:2] saved_sum;
    logic [1:0]           unused_low_bits;

    always_ff @(posedge clk) begin
      saved_sum <= level_6[0][SUM_WIDTH-1:2];
    end

    assign unused_low_bits = level_6[0][1:0];
    assign sum = {saved_sum + saved_carry, 2'b0};
  end

endmodule
