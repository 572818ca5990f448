module ivr_regs
  import ivr_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  output logic [12:0] cfg_pic_width,
  output logic [12:0] cfg_pic_height,
  output logic [39:0] cfg_luma_base,
  output logic [39:0] cfg_cb_base,
  output logic [39:0] cfg_cr_base,
  output logic [15:0] cfg_luma_stride,
  output logic [15:0] cfg_chroma_stride,
  output logic        cfg_hold,
  output logic        cfg_apply,

  input  logic        core_idle,
  input  logic        command_queued,
  input  logic        busy,
  input  logic        axi_error,
  input  logic        stream_error,
  input  logic        command_error
);

  logic    req;
  logic    ack;
  logic    commit_pending;
  config_t transfer;
  config_t active;
  logic    config_valid;

  ivr_regs_apb u_apb (
    .clk                (apb_clk),
    .rst_n              (apb_rst_n),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pslverr            (apb_pslverr),
    .req                (req),
    .ack                (ack),
    .commit_pending     (commit_pending),
    .transfer           (transfer),
    .core_rst_n         (core_rst_n),
    .core_config_valid  (config_valid),
    .core_busy          (busy),
    .core_axi_error     (axi_error),
    .core_stream_error  (stream_error),
    .core_command_error (command_error)
  );

  ivr_regs_core u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .req            (req),
    .ack            (ack),
    .commit_pending (commit_pending),
    .transfer       (transfer),
    .core_idle      (core_idle),
    .command_queued (command_queued),
    .active         (active),
    .config_valid   (config_valid),
    .cfg_hold       (cfg_hold),
    .cfg_apply      (cfg_apply)
  );

  // configuration to the sequencer
  assign cfg_pic_width = {active.pic_width, 3'd0};
  assign cfg_pic_height = {active.pic_height, 3'd0};
  assign cfg_luma_base = {active.luma_base, 6'd0};
  assign cfg_cb_base = {active.cb_base, 5'd0};
  assign cfg_cr_base = {active.cr_base, 5'd0};
  assign cfg_luma_stride = {active.luma_stride, 6'd0};
  assign cfg_chroma_stride = {active.chroma_stride, 5'd0};

endmodule
