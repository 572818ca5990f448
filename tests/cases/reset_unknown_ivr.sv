// The reset check must reject this block: cmd_ready comes from a register that the reset never
// clears, so it stays unknown after reset, and it is not forced low while the reset is asserted.
module ivr (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [2:0]   prog_valid,
  input  logic [17:0]  prog_row,
  input  logic [5:0]   prog_picture,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic         cur_tvalid,
  output logic         cur_tready,
  input  logic [127:0] cur_tdata,
  input  logic         cur_tlast,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [127:0] res_tdata,
  output logic [18:0]  res_tuser,
  output logic         res_tlast,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic core_reset_n;
  logic apb_reset_n;

  ivr_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_reset_n)
  );

  ivr_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .rst_sync_n (apb_reset_n)
  );

  logic held;

  always_ff @(posedge core_clk) begin
    held <= held | cmd_valid;
  end

  assign cmd_ready = held;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cur_tready <= 1'b0;
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      m_axi_arvalid <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      cur_tready <= 1'b1;
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      m_axi_arvalid <= 1'b0;
      m_axi_rready <= 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b0;
    end
  end

  assign m_axi_arid = '0;
  assign m_axi_araddr = '0;
  assign m_axi_arlen = '0;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'b01;
  assign res_tdata = '0;
  assign res_tuser = '0;
  assign apb_prdata = '0;
  assign scan_out = '0;

endmodule
