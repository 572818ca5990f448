module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // A write overwrites its word, and a read returns the word held before the edge.
  // Unknown controls spoil the read and every word that the write could have reached.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        if (!$isunknown(addr_in)) begin
          memory[addr_in] <= 'x;
        end else begin
          for (int word = 0; word < 256; word++) begin
            memory[word] <= 'x;
          end
        end
      end
    end
  end

endmodule
