module ivr_resid_banks (
  input  logic         clk,
  input  logic         rst,

  input  logic         read_valid,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_address,
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  output logic [127:0] read_data
);

  // macro inputs, registered next to the macros
  logic [2:0]   enable_q;
  logic [2:0]   write_q;
  logic [7:0]   address_q [3];
  logic [127:0] data_q;
  logic [2:0]   select_1;
  logic [2:0]   select_2 [8];
  logic [127:0] bank_data [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
      write_q <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        enable_q[b] <= (read_valid && read_bank == 2'(b)) || (write_valid && write_bank == 2'(b));
        write_q[b] <= write_valid && write_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      address_q[b] <= (read_valid && read_bank == 2'(b)) ? read_address : write_address;
    end
    if (write_valid) begin
      data_q <= write_data;
    end
    for (int b = 0; b < 3; b++) begin
      select_1[b] <= read_bank == 2'(b);
    end
    for (int c = 0; c < 8; c++) begin
      select_2[c] <= select_1;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_bank
    ivr_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (enable_q[b]),
      .we    (write_q[b]),
      .addr  (address_q[b]),
      .wdata (data_q),
      .rdata (bank_data[b])
    );
  end

  // data select right after the macros, one-hot
  // Each byte lane of the cost unit takes bytes c and c + 8, and has its own copy of the select,
  // because one register for all 128 bits needed a buffer tree of about 500 ps across the banks' pins.
  for (genvar c = 0; c < 8; c++) begin : g_lane
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int Low = 64 * h + 8 * c;
      assign read_data[Low +: 8] = ({8{select_2[c][0]}} & bank_data[0][Low +: 8])
                                   | ({8{select_2[c][1]}} & bank_data[1][Low +: 8])
                                   | ({8{select_2[c][2]}} & bank_data[2][Low +: 8]);
    end
  end

endmodule
