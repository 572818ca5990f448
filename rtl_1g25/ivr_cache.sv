module ivr_cache (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   luma_read,
  input  logic [63:0]  luma_read_addr,
  input  logic [1:0]   chroma_read,
  input  logic [15:0]  chroma_read_addr,
  input  logic [7:0]   luma_write,
  input  logic [1:0]   chroma_write,
  input  logic [7:0]   fill_addr,
  input  logic [127:0] fill_data,
  output logic [511:0] luma_rdata,
  output logic [255:0] chroma_rdata
);

  logic [7:0]   luma_enable;
  logic [7:0]   luma_write_enable;
  logic [63:0]  luma_addr;
  logic [1:0]   chroma_enable;
  logic [1:0]   chroma_write_enable;
  logic [15:0]  chroma_addr;
  logic [127:0] write_data;
  logic [7:0]   luma_capture;
  logic [1:0]   chroma_capture;

  // bank control flops beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_enable <= '0;
      luma_write_enable <= '0;
      chroma_enable <= '0;
      chroma_write_enable <= '0;
      luma_capture <= '0;
      chroma_capture <= '0;
    end else begin
      luma_enable <= luma_read | luma_write;
      luma_write_enable <= luma_write & ~luma_read;
      chroma_enable <= chroma_read | chroma_write;
      chroma_write_enable <= chroma_write & ~chroma_read;
      luma_capture <= luma_enable & ~luma_write_enable;
      chroma_capture <= chroma_enable & ~chroma_write_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (luma_read[g]) begin
        luma_addr[8*g +: 8] <= luma_read_addr[8*g +: 8];
      end else if (luma_write[g]) begin
        luma_addr[8*g +: 8] <= fill_addr;
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (chroma_read[h]) begin
        chroma_addr[8*h +: 8] <= chroma_read_addr[8*h +: 8];
      end else if (chroma_write[h]) begin
        chroma_addr[8*h +: 8] <= fill_addr;
      end
    end
    if (|luma_write || |chroma_write) begin
      write_data <= fill_data;
    end
  end

  // luma banks
  // Each bank's read word is registered at its own read pins, so that the bank wire and the rotate
  // get a cycle of their own. The register loads only in the cycle after a read.
  for (genvar g = 0; g < 8; g++) begin : g_luma
    logic [63:0] bank_data;
    logic [63:0] read_data;

    ivr_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (luma_enable[g]),
      .we    (luma_write_enable[g]),
      .addr  (luma_addr[8*g +: 8]),
      .wdata (write_data[64*(g % 2) +: 64]),
      .rdata (bank_data)
    );

    always_ff @(posedge clk) begin
      if (luma_capture[g]) begin
        read_data <= bank_data;
      end
    end

    assign luma_rdata[64*g +: 64] = read_data;
  end

  // chroma banks
  for (genvar h = 0; h < 2; h++) begin : g_chroma
    logic [127:0] bank_data;
    logic [127:0] read_data;

    ivr_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (chroma_enable[h]),
      .we    (chroma_write_enable[h]),
      .addr  (chroma_addr[8*h +: 8]),
      .wdata (write_data),
      .rdata (bank_data)
    );

    always_ff @(posedge clk) begin
      if (chroma_capture[h]) begin
        read_data <= bank_data;
      end
    end

    assign chroma_rdata[128*h +: 128] = read_data;
  end

endmodule
