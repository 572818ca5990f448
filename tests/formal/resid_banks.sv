module resid_banks_formal (
  input  logic         clk,
  input  logic         rst,
  input  logic         read_valid,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_address,
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic [383:0] bank_in
);

  logic [127:0] read_data [2];
  logic [2:0]   enable [2];
  logic [2:0]   write [2];
  logic [23:0]  address [2];
  logic [127:0] data [2];
  logic [2:0]   select_1 [2];
  logic [23:0]  select_2 [2];

  banks_released u_released (
    .clk (clk), .rst (rst), .read_valid (read_valid), .read_bank (read_bank),
    .read_address (read_address), .write_valid (write_valid), .write_bank (write_bank),
    .write_address (write_address), .write_data (write_data), .read_data (read_data[0]),
    .bank_in (bank_in), .enable_o (enable[0]), .write_o (write[0]), .address_o (address[0]),
    .data_o (data[0]), .select_1_o (select_1[0]), .select_2_o (select_2[0])
  );

  banks_derivative u_derivative (
    .clk (clk), .rst (rst), .read_valid (read_valid), .read_bank (read_bank),
    .read_address (read_address), .write_valid (write_valid), .write_bank (write_bank),
    .write_address (write_address), .write_data (write_data), .read_data (read_data[1]),
    .bank_in (bank_in), .enable_o (enable[1]), .write_o (write[1]), .address_o (address[1]),
    .data_o (data[1]), .select_1_o (select_1[1]), .select_2_o (select_2[1])
  );

  // The two start in corresponding states, each select copy equal to the released select, and
  // must stay so with equal outputs at the macros and at read_data.
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (enable[0] == enable[1] && write[0] == write[1] && address[0] == address[1]
              && data[0] == data[1] && select_1[0] == select_1[1] && select_2[0] == select_2[1]);
    end
    assert (read_data[0] == read_data[1]);
    assert (enable[0] == enable[1] && write[0] == write[1] && address[0] == address[1] && data[0] == data[1]);
    assert (select_1[0] == select_1[1] && select_2[0] == select_2[1]);
  end

endmodule
