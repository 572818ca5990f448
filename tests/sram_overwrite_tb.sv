module sram_overwrite_tb;

  logic         clk;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [63:0]  narrow_rdata;
  logic [127:0] wide_rdata;
  int           passed = 0;
  int           failed = 0;

  fakeram_256x64 narrow (
    .rd_out  (narrow_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[63:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x128 wide (
    .rd_out  (wide_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic access(input logic write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  // 0x5A then 0x21 in every byte: a write that ORs into the old word reads back 0x7B
  initial begin
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    access(1'b1, 8'd37, {16{8'h5A}});
    access(1'b1, 8'd37, {16{8'h21}});
    @(negedge clk);
    ce = 1'b1;
    we = 1'b0;
    addr = 8'd37;
    @(posedge clk);
    #1;
    if (narrow_rdata === {8{8'h21}}) begin
      passed++;
    end else begin
      failed++;
      $error("fakeram_256x64 read %h after two writes, expected %h", narrow_rdata, {8{8'h21}});
    end
    if (wide_rdata === {16{8'h21}}) begin
      passed++;
    end else begin
      failed++;
      $error("fakeram_256x128 read %h after two writes, expected %h", wide_rdata, {16{8'h21}});
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
