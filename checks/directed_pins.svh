// sources, seen at the pins a little after the edge that launched them
logic core_rst_n = 1'b0;
logic apb_rst_n = 1'b0;
logic [2:0] source_prog_valid = '0;
logic [17:0] source_prog_row = '0;
logic [5:0] source_prog_picture = '0;
logic source_cmd_valid = 1'b0;
logic [127:0] source_cmd_data = '0;
logic source_cur_tvalid = 1'b0;
logic [127:0] source_cur_tdata = '0;
logic source_cur_tlast = 1'b0;
logic source_res_tready = 1'b0;
logic source_psel = 1'b0;
logic source_penable = 1'b0;
logic source_pwrite = 1'b0;
logic [11:0] source_paddr = '0;
logic [31:0] source_pwdata = '0;
logic memory_arready;
logic memory_rvalid;
logic [3:0] memory_rid;
logic [127:0] memory_rdata;
logic [1:0] memory_rresp;
logic memory_rlast;

wire [2:0] prog_valid;
wire [17:0] prog_row;
wire [5:0] prog_picture;
wire cmd_valid;
wire [127:0] cmd_data;
wire cur_tvalid;
wire [127:0] cur_tdata;
wire cur_tlast;
wire res_tready;
wire apb_psel;
wire apb_penable;
wire apb_pwrite;
wire [11:0] apb_paddr;
wire [31:0] apb_pwdata;
wire m_axi_arready;
wire m_axi_rvalid;
wire [3:0] m_axi_rid;
wire [127:0] m_axi_rdata;
wire [1:0] m_axi_rresp;
wire m_axi_rlast;
wire scan_en = 1'b0;
wire [7:0] scan_in = '0;

assign #(INPUT_DELAY_NS) prog_valid = source_prog_valid;
assign #(INPUT_DELAY_NS) prog_row = source_prog_row;
assign #(INPUT_DELAY_NS) prog_picture = source_prog_picture;
assign #(INPUT_DELAY_NS) cmd_valid = source_cmd_valid;
assign #(INPUT_DELAY_NS) cmd_data = source_cmd_data;
assign #(INPUT_DELAY_NS) cur_tvalid = source_cur_tvalid;
assign #(INPUT_DELAY_NS) cur_tdata = source_cur_tdata;
assign #(INPUT_DELAY_NS) cur_tlast = source_cur_tlast;
assign #(INPUT_DELAY_NS) res_tready = source_res_tready;
assign #(INPUT_DELAY_NS) apb_psel = source_psel;
assign #(INPUT_DELAY_NS) apb_penable = source_penable;
assign #(INPUT_DELAY_NS) apb_pwrite = source_pwrite;
assign #(INPUT_DELAY_NS) apb_paddr = source_paddr;
assign #(INPUT_DELAY_NS) apb_pwdata = source_pwdata;
assign #(INPUT_DELAY_NS) m_axi_arready = memory_arready;
assign #(INPUT_DELAY_NS) m_axi_rvalid = memory_rvalid;
assign #(INPUT_DELAY_NS) m_axi_rid = memory_rid;
assign #(INPUT_DELAY_NS) m_axi_rdata = memory_rdata;
assign #(INPUT_DELAY_NS) m_axi_rresp = memory_rresp;
assign #(INPUT_DELAY_NS) m_axi_rlast = memory_rlast;

logic m_axi_arvalid;
logic [3:0] m_axi_arid;
logic [39:0] m_axi_araddr;
logic [7:0] m_axi_arlen;
logic [2:0] m_axi_arsize;
logic [1:0] m_axi_arburst;
logic m_axi_rready;
logic cmd_ready;
logic cur_tready;
logic res_tvalid;
logic [127:0] res_tdata;
logic [18:0] res_tuser;
logic res_tlast;
logic [31:0] apb_prdata;
logic apb_pready;
logic apb_pslverr;
logic [7:0] scan_out;

ivr dut (.*);

ivr_tb_axi_slave memory (
  .clk     (core_clk),
  .rst_n   (core_rst_n),
  .arvalid (m_axi_arvalid),
  .arready (memory_arready),
  .arid    (m_axi_arid),
  .araddr  (m_axi_araddr),
  .arlen   (m_axi_arlen),
  .rvalid  (memory_rvalid),
  .rready  (m_axi_rready),
  .rid     (memory_rid),
  .rdata   (memory_rdata),
  .rresp   (memory_rresp),
  .rlast   (memory_rlast)
);
