module ivr_interp_decode (
  input  logic       chroma,
  input  logic [2:0] fraction,
  output logic [6:0] set,
  output logic       mirror
);

  // set bits: 0 integer, 1 luma quarter, 2 luma half, 3..6 chroma eighths 1..4
  always_comb begin
    set = 7'b0;
    mirror = 1'b0;
    if (chroma) begin
      case (fraction)
        3'd0: set[0] = 1'b1;
        3'd1: set[3] = 1'b1;
        3'd2: set[4] = 1'b1;
        3'd3: set[5] = 1'b1;
        3'd4: set[6] = 1'b1;
        3'd5: begin
          set[5] = 1'b1;
          mirror = 1'b1;
        end
        3'd6: begin
          set[4] = 1'b1;
          mirror = 1'b1;
        end
        default: begin
          set[3] = 1'b1;
          mirror = 1'b1;
        end
      endcase
    end else begin
      case (fraction[1:0])
        2'd0: set[0] = 1'b1;
        2'd1: set[1] = 1'b1;
        2'd2: set[2] = 1'b1;
        default: begin
          set[1] = 1'b1;
          mirror = 1'b1;
        end
      endcase
    end
  end

endmodule
