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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         m_axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cmd_valid,
  output logic         cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // resets
  logic core_reset_n;
  logic core_reset;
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

  assign core_reset = ~core_reset_n;

  // configuration and status
  logic [12:0]  cfg_pic_width;
  logic [12:0]  cfg_pic_height;
  logic [39:0]  cfg_luma_base;
  logic [39:0]  cfg_cb_base;
  logic [39:0]  cfg_cr_base;
  logic [15:0]  cfg_luma_stride;
  logic [15:0]  cfg_chroma_stride;
  logic         cfg_hold;
  logic         cfg_apply;
  logic         core_idle;
  logic         busy;
  logic         axi_error;
  logic         stream_error;
  logic         command_error;
  logic         command_queued;

  // sequencer to cache and crossbar
  logic         seq_cmd_ready;
  logic         seq_arvalid;
  logic         seq_rready;
  logic [7:0]   luma_read;
  logic [63:0]  luma_read_addr;
  logic [1:0]   chroma_read;
  logic [15:0]  chroma_read_addr;
  logic [7:0]   luma_write;
  logic [1:0]   chroma_write;
  logic [7:0]   fill_addr;
  logic [127:0] fill_data;
  logic         lreq_valid;
  logic [5:0]   lreq_rotate;
  logic [3:0]   lreq_left;
  logic [3:0]   lreq_right;
  logic         lreq_out;
  logic [1:0]   lreq_fx;
  logic [1:0]   lreq_fy;
  logic [1:0]   lreq_cand;
  logic [2:0]   lreq_strip;
  logic [5:0]   lreq_row;
  logic         lreq_slot;
  logic [1:0]   lreq_skew;
  logic         creq_valid;
  logic [4:0]   creq_rotate;
  logic [3:0]   creq_left;
  logic [3:0]   creq_right;
  logic         creq_out;
  logic [2:0]   creq_fx;
  logic [2:0]   creq_fy;
  logic [1:0]   creq_cand;
  logic         creq_cr;
  logic [1:0]   creq_strip;
  logic [4:0]   creq_row;
  logic         creq_slot;
  logic         creq_last;
  logic         creq_skew;
  logic [2:0]   luma_edge_group;
  logic [4:0]   chroma_edge_byte;

  // cache to crossbar
  logic [511:0] luma_rdata;
  logic [255:0] chroma_rdata;

  // window rows
  logic         lwin_valid;
  logic [119:0] lwin_data;
  logic         lwin_out;
  logic [1:0]   lwin_fx;
  logic [1:0]   lwin_fy;
  logic [1:0]   lwin_cand;
  logic [2:0]   lwin_strip;
  logic [5:0]   lwin_row;
  logic         lwin_slot;
  logic         lwin_last;
  logic         cwin_valid;
  logic [87:0]  cwin_data;
  logic         cwin_out;
  logic [2:0]   cwin_fx;
  logic [2:0]   cwin_fy;
  logic [1:0]   cwin_cand;
  logic         cwin_cr;
  logic [1:0]   cwin_strip;
  logic [4:0]   cwin_row;
  logic         cwin_slot;
  logic         cwin_last;

  // predictions
  logic         pred_valid;
  logic [1:0]   pred_cand;
  logic [1:0]   pred_plane;
  logic [2:0]   pred_strip;
  logic [5:0]   pred_row;
  logic         pred_slot;
  logic         pred_last;
  logic [63:0]  pred_data;
  logic         interp_idle;

  // residual unit to sequencer
  logic         resid_cur_tready;
  logic         resid_res_tvalid;
  logic         credit_return;
  logic [1:0]   cur_ready;
  logic         resid_idle;

  ivr_seq u_seq (
    .clk               (core_clk),
    .rst               (core_reset),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (seq_cmd_ready),
    .cmd_data          (cmd_data[113:0]),
    .prog_valid        (prog_valid),
    .prog_row          (prog_row),
    .prog_picture      (prog_picture),
    .m_axi_arvalid     (seq_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (seq_rready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .cfg_pic_width     (cfg_pic_width),
    .cfg_pic_height    (cfg_pic_height),
    .cfg_luma_base     (cfg_luma_base),
    .cfg_cb_base       (cfg_cb_base),
    .cfg_cr_base       (cfg_cr_base),
    .cfg_luma_stride   (cfg_luma_stride),
    .cfg_chroma_stride (cfg_chroma_stride),
    .cfg_hold          (cfg_hold),
    .cfg_apply         (cfg_apply),
    .core_idle         (core_idle),
    .busy              (busy),
    .axi_error         (axi_error),
    .command_error     (command_error),
    .command_queued    (command_queued),
    .cur_ready         (cur_ready),
    .credit_return     (credit_return),
    .resid_idle        (resid_idle),
    .luma_read         (luma_read),
    .luma_read_addr    (luma_read_addr),
    .chroma_read       (chroma_read),
    .chroma_read_addr  (chroma_read_addr),
    .luma_write        (luma_write),
    .chroma_write      (chroma_write),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .lreq_valid        (lreq_valid),
    .lreq_rotate       (lreq_rotate),
    .lreq_left         (lreq_left),
    .lreq_right        (lreq_right),
    .lreq_out          (lreq_out),
    .lreq_fx           (lreq_fx),
    .lreq_fy           (lreq_fy),
    .lreq_cand         (lreq_cand),
    .lreq_strip        (lreq_strip),
    .lreq_row          (lreq_row),
    .lreq_slot         (lreq_slot),
    .lreq_skew         (lreq_skew),
    .creq_valid        (creq_valid),
    .creq_rotate       (creq_rotate),
    .creq_left         (creq_left),
    .creq_right        (creq_right),
    .creq_out          (creq_out),
    .creq_fx           (creq_fx),
    .creq_fy           (creq_fy),
    .creq_cand         (creq_cand),
    .creq_cr           (creq_cr),
    .creq_strip        (creq_strip),
    .creq_row          (creq_row),
    .creq_slot         (creq_slot),
    .creq_last         (creq_last),
    .creq_skew         (creq_skew),
    .luma_edge_group   (luma_edge_group),
    .chroma_edge_byte  (chroma_edge_byte)
  );

  ivr_cache u_cache (
    .clk              (core_clk),
    .rst              (core_reset),
    .luma_read        (luma_read),
    .luma_read_addr   (luma_read_addr),
    .chroma_read      (chroma_read),
    .chroma_read_addr (chroma_read_addr),
    .luma_write       (luma_write),
    .chroma_write     (chroma_write),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .luma_rdata       (luma_rdata),
    .chroma_rdata     (chroma_rdata)
  );

  ivr_xbar u_xbar (
    .clk              (core_clk),
    .rst              (core_reset),
    .lreq_valid       (lreq_valid),
    .lreq_rotate      (lreq_rotate),
    .lreq_left        (lreq_left),
    .lreq_right       (lreq_right),
    .lreq_out         (lreq_out),
    .lreq_fx          (lreq_fx),
    .lreq_fy          (lreq_fy),
    .lreq_cand        (lreq_cand),
    .lreq_strip       (lreq_strip),
    .lreq_row         (lreq_row),
    .lreq_slot        (lreq_slot),
    .lreq_skew        (lreq_skew),
    .creq_valid       (creq_valid),
    .creq_rotate      (creq_rotate),
    .creq_left        (creq_left),
    .creq_right       (creq_right),
    .creq_out         (creq_out),
    .creq_fx          (creq_fx),
    .creq_fy          (creq_fy),
    .creq_cand        (creq_cand),
    .creq_cr          (creq_cr),
    .creq_strip       (creq_strip),
    .creq_row         (creq_row),
    .creq_slot        (creq_slot),
    .creq_last        (creq_last),
    .creq_skew        (creq_skew),
    .luma_edge_group  (luma_edge_group),
    .chroma_edge_byte (chroma_edge_byte),
    .luma_rdata       (luma_rdata),
    .chroma_rdata     (chroma_rdata),
    .lwin_valid       (lwin_valid),
    .lwin_data        (lwin_data),
    .lwin_out         (lwin_out),
    .lwin_fx          (lwin_fx),
    .lwin_fy          (lwin_fy),
    .lwin_cand        (lwin_cand),
    .lwin_strip       (lwin_strip),
    .lwin_row         (lwin_row),
    .lwin_slot        (lwin_slot),
    .lwin_last        (lwin_last),
    .cwin_valid       (cwin_valid),
    .cwin_data        (cwin_data),
    .cwin_out         (cwin_out),
    .cwin_fx          (cwin_fx),
    .cwin_fy          (cwin_fy),
    .cwin_cand        (cwin_cand),
    .cwin_cr          (cwin_cr),
    .cwin_strip       (cwin_strip),
    .cwin_row         (cwin_row),
    .cwin_slot        (cwin_slot),
    .cwin_last        (cwin_last)
  );

  ivr_interp u_interp (
    .clk         (core_clk),
    .rst         (core_reset),
    .scan_en     (scan_en),
    .lwin_valid  (lwin_valid),
    .lwin_data   (lwin_data),
    .lwin_out    (lwin_out),
    .lwin_fx     (lwin_fx),
    .lwin_fy     (lwin_fy),
    .lwin_cand   (lwin_cand),
    .lwin_strip  (lwin_strip),
    .lwin_row    (lwin_row),
    .lwin_slot   (lwin_slot),
    .lwin_last   (lwin_last),
    .cwin_valid  (cwin_valid),
    .cwin_data   (cwin_data),
    .cwin_out    (cwin_out),
    .cwin_fx     (cwin_fx),
    .cwin_fy     (cwin_fy),
    .cwin_cand   (cwin_cand),
    .cwin_cr     (cwin_cr),
    .cwin_strip  (cwin_strip),
    .cwin_row    (cwin_row),
    .cwin_slot   (cwin_slot),
    .cwin_last   (cwin_last),
    .pred_valid  (pred_valid),
    .pred_cand   (pred_cand),
    .pred_plane  (pred_plane),
    .pred_strip  (pred_strip),
    .pred_row    (pred_row),
    .pred_slot   (pred_slot),
    .pred_last   (pred_last),
    .pred_data   (pred_data),
    .interp_idle (interp_idle)
  );

  ivr_resid u_resid (
    .clk           (core_clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .cfg_apply     (cfg_apply),
    .pred_valid    (pred_valid),
    .pred_cand     (pred_cand),
    .pred_plane    (pred_plane),
    .pred_strip    (pred_strip),
    .pred_row      (pred_row),
    .pred_slot     (pred_slot),
    .pred_last     (pred_last),
    .pred_data     (pred_data),
    .interp_idle   (interp_idle),
    .cur_tvalid    (cur_tvalid),
    .cur_tready    (resid_cur_tready),
    .cur_tdata     (cur_tdata),
    .cur_tlast     (cur_tlast),
    .res_tvalid    (resid_res_tvalid),
    .res_tready    (res_tready),
    .res_tdata     (res_tdata),
    .res_tuser     (res_tuser),
    .res_tlast     (res_tlast),
    .credit_return (credit_return),
    .cur_ready     (cur_ready),
    .stream_error  (stream_error),
    .resid_idle    (resid_idle)
  );

  ivr_regs u_regs (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pslverr       (apb_pslverr),
    .cfg_pic_width     (cfg_pic_width),
    .cfg_pic_height    (cfg_pic_height),
    .cfg_luma_base     (cfg_luma_base),
    .cfg_cb_base       (cfg_cb_base),
    .cfg_cr_base       (cfg_cr_base),
    .cfg_luma_stride   (cfg_luma_stride),
    .cfg_chroma_stride (cfg_chroma_stride),
    .cfg_hold          (cfg_hold),
    .cfg_apply         (cfg_apply),
    .core_idle         (core_idle),
    .command_queued    (command_queued),
    .busy              (busy),
    .axi_error         (axi_error),
    .stream_error      (stream_error),
    .command_error     (command_error)
  );

  // The resets force every handshake output low from the instant they assert, before the first
  // clock edge can clear the flops behind them. Each core output has its own gate register at its
  // pin, cleared straight from the core reset input, so that the assertion does not wait for the
  // synchronizer and its tree. The gate loads the synchronized reset, which is still 0 when the
  // input releases the clear, so the release cannot upset it, and it opens one edge after the
  // synchronized release, at the same edge at which the flops behind it can first leave 0.
  logic [4:0] port_gate;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_gate <= '0;
    end else begin
      port_gate <= {5{core_reset_n}};
    end
  end

  assign cmd_ready = seq_cmd_ready & port_gate[0];
  assign m_axi_arvalid = seq_arvalid & port_gate[1];
  assign m_axi_rready = seq_rready & port_gate[2];
  assign cur_tready = resid_cur_tready & port_gate[3];
  assign res_tvalid = resid_res_tvalid & port_gate[4];
  assign apb_pready = apb_reset_n;

  // fixed burst of 16-byte beats, incrementing
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'b01;

  // driven by the scan chains once they are inserted
  assign scan_out = '0;

endmodule
