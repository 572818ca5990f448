module ivr_interp_filter #(
  parameter int IN_WIDTH = 8,
  parameter bit SIGNED_TAPS = 1'b0,
  parameter int SUM_WIDTH = 16,
  parameter int ROUNDING = 0,
  parameter int CUT_LEVEL = 4,
  parameter bit SUM_REGISTER = 1'b0
) (
  input  logic                  clk,
  input  logic [6:0]            next_set,
  input  logic [8*IN_WIDTH-1:0] taps,
  output logic [SUM_WIDTH-1:0]  sum
);

  // enables
  // Set bits are 0 integer, 1 luma quarter, 2 luma half and 3 to 6 chroma eighths 1 to 4. An enable is
  // on for the sets in its mask, and the first seven enables are the sets themselves.
  localparam int ENABLES = 19;
  localparam logic [6:0] ENABLE_SETS [ENABLES] = '{
    7'b0000001, 7'b0000010, 7'b0000100, 7'b0001000, 7'b0010000, 7'b0100000, 7'b1000000,
    7'b0000110, 7'b1110000, 7'b0100110, 7'b0111011, 7'b1000100, 7'b0011010, 7'b0001010,
    7'b0110000, 7'b0010010, 7'b1100100, 7'b1100010, 7'b0011000
  };

  // coefficient digits
  // A digit adds or subtracts a tap shifted by a power of two. The digits of one term never share a
  // set, so a term is the OR of its digits.
  localparam int TERMS = 15;
  localparam int DIGITS = 32;
  localparam int DIGIT_TERM [DIGITS] = '{
    0, 1, 2, 2, 2, 3, 4, 5, 5, 6, 6, 6, 6, 7, 7, 8, 8, 8, 9, 9, 9, 9, 9, 10, 10, 10, 11, 11, 12, 13, 13, 14
  };
  localparam int DIGIT_TAP [DIGITS] = '{
    0, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4, 4, 5, 5, 5, 5, 5, 5, 6, 6, 7
  };
  localparam int DIGIT_SHIFT [DIGITS] = '{
    0, 2, 3, 1, 2, 1, 0, 6, 5, 3, 3, 4, 2, 1, 1, 4, 5, 3, 0, 3, 1, 2, 2, 2, 3, 1, 0, 1, 0, 0, 2, 0
  };
  localparam bit DIGIT_NEGATIVE [DIGITS] = '{
    1, 0, 1, 1, 1, 1, 1, 0, 0, 1, 0, 1, 0, 0, 1, 0, 0, 0, 0, 0, 0, 1, 0, 1, 1, 1, 1, 1, 1, 0, 0, 1
  };
  localparam int DIGIT_ENABLE [DIGITS] = '{
    7, 7, 7, 3, 8, 9, 2, 10, 11, 12, 2, 5, 6, 13, 14, 15, 16, 3, 1, 2, 3, 5, 6, 17, 2, 18, 1, 2, 2, 1, 2, 2
  };

  // A digit carries its tap as an unsigned field of IN_WIDTH bits (sign bit inverted where taps are
  // signed), inverted where the digit is negative, and nothing above the field. The constant term of
  // each set makes up for the sign offsets, the inversions and the rounding, so no digit needs sign
  // extension or a carry of its own.
  function automatic logic [SUM_WIDTH-1:0] set_constant(input logic [6:0] set_mask);
    longint value;
    value = longint'(ROUNDING);
    for (int d = 0; d < DIGITS; d++) begin
      if (|(ENABLE_SETS[DIGIT_ENABLE[d]] & set_mask)) begin
        if (DIGIT_NEGATIVE[d]) begin
          value = value - (((longint'(1) << IN_WIDTH) - 1) << DIGIT_SHIFT[d]);
        end
        if (SIGNED_TAPS) begin
          value = value + (DIGIT_NEGATIVE[d] ? 1 : -1) * (longint'(1) << (DIGIT_SHIFT[d] + IN_WIDTH - 1));
        end
      end
    end
    set_constant = SUM_WIDTH'(value);
  endfunction

  function automatic logic [SUM_WIDTH-1:0] digit(input logic [IN_WIDTH-1:0] value, input logic on, input int shift,
                                                 input bit negative);
    logic [IN_WIDTH-1:0] bits;
    bits = {IN_WIDTH{on}} & (value ^ {IN_WIDTH{negative}});
    digit = SUM_WIDTH'(bits) << shift;
  endfunction

  // enable registers
  // Enables are registered already decoded, so that no gate stands between a register and the partial
  // products. An enable that no digit reads and whose set has a zero constant is left out. An enable whose
  // digits take more than COPY_LOADS bits is registered in copies, and its digits share them in turn.
  localparam int COPY_LOADS = 32;

  function automatic bit enable_read(input int index);
    enable_read = index < 7 && set_constant(7'(1) << index) != '0;
    for (int d = 0; d < DIGITS; d++) begin
      if (DIGIT_ENABLE[d] == index) begin
        enable_read = 1'b1;
      end
    end
  endfunction

  function automatic int copies(input int index);
    int loads;
    loads = 0;
    for (int d = 0; d < DIGITS; d++) begin
      if (DIGIT_ENABLE[d] == index) begin
        loads = loads + IN_WIDTH;
      end
    end
    copies = loads > COPY_LOADS ? (loads + COPY_LOADS - 1) / COPY_LOADS : 1;
  endfunction

  function automatic int digit_copy(input int digit_index);
    int rank;
    rank = 0;
    for (int d = 0; d < digit_index; d++) begin
      if (DIGIT_ENABLE[d] == DIGIT_ENABLE[digit_index]) begin
        rank = rank + 1;
      end
    end
    digit_copy = rank % copies(DIGIT_ENABLE[digit_index]);
  endfunction

  localparam int MAX_COPIES = (8 * IN_WIDTH + COPY_LOADS - 1) / COPY_LOADS;

  logic [MAX_COPIES-1:0] enable [ENABLES];

  for (genvar e = 0; e < ENABLES; e++) begin : g_enable
    if (enable_read(e)) begin : g_read
      for (genvar c = 0; c < MAX_COPIES; c++) begin : g_copy
        if (c < copies(e)) begin : g_register
          logic enable_bit;

          always_ff @(posedge clk) begin
            enable_bit <= |(next_set & ENABLE_SETS[e]);
          end

          assign enable[e][c] = enable_bit;
        end else begin : g_none
          assign enable[e][c] = 1'b0;
        end
      end
    end else begin : g_unread
      assign enable[e] = '0;
    end
  end

  // partial products, constant term first
  logic [IN_WIDTH-1:0]            field [8];
  logic [SUM_WIDTH-1:0]           digit_value [DIGITS];
  logic [(TERMS+1)*SUM_WIDTH-1:0] terms;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      field[k] = taps[k*IN_WIDTH +: IN_WIDTH] ^ (IN_WIDTH'(SIGNED_TAPS) << (IN_WIDTH - 1));
    end
  end

  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    localparam int COPY = digit_copy(d);

    assign digit_value[d] = digit(field[DIGIT_TAP[d]], enable[DIGIT_ENABLE[d]][COPY], DIGIT_SHIFT[d], DIGIT_NEGATIVE[d]);
  end

  always_comb begin
    terms = '0;
    for (int s = 0; s < 7; s++) begin
      terms[SUM_WIDTH-1:0] = terms[SUM_WIDTH-1:0] | ({SUM_WIDTH{enable[s][0]}} & set_constant(7'(1) << s));
    end
    for (int d = 0; d < DIGITS; d++) begin
      terms[(DIGIT_TERM[d]+1)*SUM_WIDTH +: SUM_WIDTH] = terms[(DIGIT_TERM[d]+1)*SUM_WIDTH +: SUM_WIDTH] | digit_value[d];
    end
  end

  // carry-save tree
  // Each level compresses the vectors in threes from the first and passes the rest on, 16 vectors down
  // to 2 in six levels. Run on masks with OR in place of the sum, the same levels give at elaboration
  // the bits of each vector that can ever be one.
  localparam int VECTORS [7] = '{16, 11, 8, 6, 4, 3, 2};

  function automatic logic [2*SUM_WIDTH-1:0] compress(input logic [SUM_WIDTH-1:0] a, input logic [SUM_WIDTH-1:0] b,
                                                      input logic [SUM_WIDTH-1:0] c, input bit live);
    logic [SUM_WIDTH-2:0] carry;
    carry = (a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0])
            | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]);
    compress = {carry, 1'b0, live ? a | b | c : a ^ b ^ c};
  endfunction

  function automatic logic [16*SUM_WIDTH-1:0] level(input logic [16*SUM_WIDTH-1:0] inputs, input int count, input bit live);
    level = '0;
    for (int g = 0; g < count / 3; g++) begin
      level[2*g*SUM_WIDTH +: 2*SUM_WIDTH] = compress(inputs[3*g*SUM_WIDTH +: SUM_WIDTH], inputs[(3*g+1)*SUM_WIDTH +: SUM_WIDTH],
                                                     inputs[(3*g+2)*SUM_WIDTH +: SUM_WIDTH], live);
    end
    for (int r = 0; r < count % 3; r++) begin
      level[(2*(count/3)+r)*SUM_WIDTH +: SUM_WIDTH] = inputs[(3*(count/3)+r)*SUM_WIDTH +: SUM_WIDTH];
    end
  endfunction

  function automatic logic [16*SUM_WIDTH-1:0] term_masks();
    term_masks = '0;
    for (int s = 0; s < 7; s++) begin
      term_masks[SUM_WIDTH-1:0] = term_masks[SUM_WIDTH-1:0] | set_constant(7'(1) << s);
    end
    for (int d = 0; d < DIGITS; d++) begin
      term_masks[(DIGIT_TERM[d]+1)*SUM_WIDTH +: SUM_WIDTH] = term_masks[(DIGIT_TERM[d]+1)*SUM_WIDTH +: SUM_WIDTH]
                                                             | (SUM_WIDTH'({IN_WIDTH{1'b1}}) << DIGIT_SHIFT[d]);
    end
  endfunction

  function automatic logic [16*SUM_WIDTH-1:0] levels(input logic [16*SUM_WIDTH-1:0] inputs, input int first, input int last,
                                                     input bit live);
    levels = inputs;
    for (int n = first; n <= last; n++) begin
      levels = level(levels, VECTORS[n-1], live);
    end
  endfunction

  function automatic int lowest(input logic [SUM_WIDTH-1:0] mask);
    lowest = SUM_WIDTH - 1;
    for (int b = SUM_WIDTH - 1; b >= 0; b--) begin
      if (mask[b]) begin
        lowest = b;
      end
    end
  endfunction

  function automatic int highest(input logic [SUM_WIDTH-1:0] mask);
    highest = 0;
    for (int b = 0; b < SUM_WIDTH; b++) begin
      if (mask[b]) begin
        highest = b;
      end
    end
  endfunction

  // levels 1 to 6, registered after level CUT_LEVEL (4 or 5)
  // A registered vector keeps only the bits from its lowest to its highest that can be one.
  localparam logic [16*SUM_WIDTH-1:0] LIVE = levels(term_masks(), 1, CUT_LEVEL, 1'b1);

  logic [SUM_WIDTH-1:0] level_1 [11];
  logic [SUM_WIDTH-1:0] level_2 [8];
  logic [SUM_WIDTH-1:0] level_3 [6];
  logic [SUM_WIDTH-1:0] level_4 [4];
  logic [SUM_WIDTH-1:0] level_5 [3];
  logic [SUM_WIDTH-1:0] level_6 [2];
  logic [SUM_WIDTH-1:0] after_4 [4];
  logic [SUM_WIDTH-1:0] after_5 [3];

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      {level_1[2*g+1], level_1[2*g]} = compress(terms[3*g*SUM_WIDTH +: SUM_WIDTH], terms[(3*g+1)*SUM_WIDTH +: SUM_WIDTH],
                                                terms[(3*g+2)*SUM_WIDTH +: SUM_WIDTH], 1'b0);
    end
    level_1[10] = terms[15*SUM_WIDTH +: SUM_WIDTH];
    for (int g = 0; g < 3; g++) begin
      {level_2[2*g+1], level_2[2*g]} = compress(level_1[3*g], level_1[3*g+1], level_1[3*g+2], 1'b0);
    end
    level_2[6] = level_1[9];
    level_2[7] = level_1[10];
    for (int g = 0; g < 2; g++) begin
      {level_3[2*g+1], level_3[2*g]} = compress(level_2[3*g], level_2[3*g+1], level_2[3*g+2], 1'b0);
    end
    level_3[4] = level_2[6];
    level_3[5] = level_2[7];
    for (int g = 0; g < 2; g++) begin
      {level_4[2*g+1], level_4[2*g]} = compress(level_3[3*g], level_3[3*g+1], level_3[3*g+2], 1'b0);
    end
  end

  always_comb begin
    {level_5[1], level_5[0]} = compress(after_4[0], after_4[1], after_4[2], 1'b0);
    level_5[2] = after_4[3];
  end

  always_comb begin
    {level_6[1], level_6[0]} = compress(after_5[0], after_5[1], after_5[2], 1'b0);
  end

  if (CUT_LEVEL == 4) begin : g_cut_4
    for (genvar v = 0; v < 4; v++) begin : g_saved
      localparam int LOW = lowest(LIVE[v*SUM_WIDTH +: SUM_WIDTH]);
      localparam int HIGH = highest(LIVE[v*SUM_WIDTH +: SUM_WIDTH]);

      logic [HIGH:LOW] vector;

      always_ff @(posedge clk) begin
        vector <= level_4[v][HIGH:LOW];
      end

      assign after_4[v] = SUM_WIDTH'(vector) << LOW;
    end

    assign after_5 = level_5;
  end else begin : g_cut_5
    for (genvar v = 0; v < 3; v++) begin : g_saved
      localparam int LOW = lowest(LIVE[v*SUM_WIDTH +: SUM_WIDTH]);
      localparam int HIGH = highest(LIVE[v*SUM_WIDTH +: SUM_WIDTH]);

      logic [HIGH:LOW] vector;

      always_ff @(posedge clk) begin
        vector <= level_5[v][HIGH:LOW];
      end

      assign after_5[v] = SUM_WIDTH'(vector) << LOW;
    end

    assign after_4 = level_4;
  end

  // carry-propagate add
  logic [SUM_WIDTH-1:0] total;

  assign total = level_6[0] + level_6[1];

  if (SUM_REGISTER) begin : g_sum_register
    logic [SUM_WIDTH-1:0] total_q;

    always_ff @(posedge clk) begin
      total_q <= total;
    end

    assign sum = total_q;
  end else begin : g_sum_direct
    assign sum = total;
  end

endmodule
