module ivr_resid_address (
  input  logic       slot,
  input  logic [8:0] offset,
  output logic [1:0] bank,
  output logic [7:0] address
);

  // slot 1 starts at word 384, so its words run from bank 1 address 128 into bank 2
  always_comb begin
    if (slot) begin
      bank = (offset[8] | offset[7]) ? 2'd2 : 2'd1;
      address = {~offset[7], offset[6:0]};
    end else begin
      bank = {1'b0, offset[8]};
      address = offset[7:0];
    end
  end

endmodule
