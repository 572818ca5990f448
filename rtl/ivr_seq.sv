module ivr_seq (
  input  logic         clk,
  input  logic         rst,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [113:0] cmd_data,
  input  logic [2:0]   prog_valid,
  input  logic [17:0]  prog_row,
  input  logic [5:0]   prog_picture,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic [12:0]  cfg_pic_width,
  input  logic [12:0]  cfg_pic_height,
  input  logic [39:0]  cfg_luma_base,
  input  logic [39:0]  cfg_cb_base,
  input  logic [39:0]  cfg_cr_base,
  input  logic [15:0]  cfg_luma_stride,
  input  logic [15:0]  cfg_chroma_stride,
  input  logic         cfg_hold,
  input  logic         cfg_apply,
  output logic         core_idle,
  output logic         busy,
  output logic         axi_error,
  input  logic [1:0]   cur_ready,
  input  logic         credit_return,
  input  logic         resid_idle,
  output logic [7:0]   luma_read,
  output logic [63:0]  luma_read_addr,
  output logic [1:0]   chroma_read,
  output logic [15:0]  chroma_read_addr,
  output logic [7:0]   luma_write,
  output logic [1:0]   chroma_write,
  output logic [7:0]   fill_addr,
  output logic [127:0] fill_data,
  output logic         lreq_valid,
  output logic [5:0]   lreq_rotate,
  output logic [3:0]   lreq_left,
  output logic [3:0]   lreq_right,
  output logic         lreq_out,
  output logic [1:0]   lreq_fx,
  output logic [1:0]   lreq_fy,
  output logic [1:0]   lreq_cand,
  output logic [2:0]   lreq_strip,
  output logic [5:0]   lreq_row,
  output logic         lreq_slot,
  output logic [1:0]   lreq_skew,
  output logic         creq_valid,
  output logic [4:0]   creq_rotate,
  output logic [3:0]   creq_left,
  output logic [3:0]   creq_right,
  output logic         creq_out,
  output logic [2:0]   creq_fx,
  output logic [2:0]   creq_fy,
  output logic [1:0]   creq_cand,
  output logic         creq_cr,
  output logic [1:0]   creq_strip,
  output logic [4:0]   creq_row,
  output logic         creq_slot,
  output logic         creq_last,
  output logic         creq_skew,
  output logic [2:0]   luma_edge_group,
  output logic [4:0]   chroma_edge_byte
);

  // picture limits
  logic [12:0] luma_x_limit;
  logic [12:0] luma_y_limit;
  logic [12:0] chroma_x_limit;
  logic [12:0] chroma_y_limit;

  always_ff @(posedge clk) begin
    luma_x_limit <= cfg_pic_width - 13'd1;
    luma_y_limit <= cfg_pic_height - 13'd1;
    chroma_x_limit <= {1'b0, cfg_pic_width[12:1]} - 13'd1;
    chroma_y_limit <= {1'b0, cfg_pic_height[12:1]} - 13'd1;
  end

  assign luma_edge_group = luma_x_limit[5:3];
  assign chroma_edge_byte = chroma_x_limit[4:0];

  // command queue and job pointers
  logic        queue_empty;
  logic [9:0]  oldest_job;
  logic        alloc_next;
  logic        alloc_valid;
  logic [9:0]  alloc_job;
  logic [1:0]  alloc_picture;
  logic [1:0]  alloc_layer;
  logic [5:0]  alloc_column_low;
  logic [5:0]  alloc_column_high;
  logic [8:0]  alloc_line_row_low;
  logic [8:0]  alloc_line_row_high;
  logic        luma_next;
  logic        luma_valid;
  logic [9:0]  luma_job;
  logic [2:0]  luma_strip;
  logic [1:0]  luma_cand;
  logic        luma_slot;
  logic [1:0]  luma_picture;
  logic [1:0]  luma_layer;
  logic [1:0]  luma_fx;
  logic [1:0]  luma_fy;
  logic [5:0]  luma_rotate;
  logic [3:0]  luma_left;
  logic [3:0]  luma_right;
  logic [5:0]  luma_column_low;
  logic [5:0]  luma_column_high;
  logic [7:0]  luma_bank_enable;
  logic [7:0]  luma_bank_high;
  logic [14:0] luma_row_top;
  logic [8:0]  luma_line_row_low;
  logic [8:0]  luma_line_row_high;
  logic        chroma_next;
  logic        chroma_valid;
  logic [9:0]  chroma_job;
  logic [2:0]  chroma_strip;
  logic [1:0]  chroma_cand;
  logic        chroma_slot;
  logic        chroma_last;
  logic [1:0]  chroma_picture;
  logic [1:0]  chroma_layer;
  logic [2:0]  chroma_fx;
  logic [2:0]  chroma_fy;
  logic [4:0]  chroma_rotate;
  logic [3:0]  chroma_left;
  logic [3:0]  chroma_right;
  logic [5:0]  chroma_column_low;
  logic [5:0]  chroma_column_high;
  logic [1:0]  chroma_bank_enable;
  logic [1:0]  chroma_bank_high;
  logic [14:0] chroma_row_top;
  logic [8:0]  chroma_line_row_low;
  logic [8:0]  chroma_line_row_high;

  ivr_seq_cmd u_cmd (
    .clk                  (clk),
    .rst                  (rst),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_data             (cmd_data),
    .cfg_hold             (cfg_hold),
    .luma_x_limit         (luma_x_limit),
    .luma_y_limit         (luma_y_limit),
    .chroma_x_limit       (chroma_x_limit),
    .chroma_y_limit       (chroma_y_limit),
    .queue_empty          (queue_empty),
    .oldest_job           (oldest_job),
    .alloc_next           (alloc_next),
    .alloc_valid          (alloc_valid),
    .alloc_job            (alloc_job),
    .alloc_picture        (alloc_picture),
    .alloc_layer          (alloc_layer),
    .alloc_column_low     (alloc_column_low),
    .alloc_column_high    (alloc_column_high),
    .alloc_line_row_low   (alloc_line_row_low),
    .alloc_line_row_high  (alloc_line_row_high),
    .luma_next            (luma_next),
    .luma_valid           (luma_valid),
    .luma_job             (luma_job),
    .luma_strip           (luma_strip),
    .luma_cand            (luma_cand),
    .luma_slot            (luma_slot),
    .luma_picture         (luma_picture),
    .luma_layer           (luma_layer),
    .luma_fx              (luma_fx),
    .luma_fy              (luma_fy),
    .luma_rotate          (luma_rotate),
    .luma_left            (luma_left),
    .luma_right           (luma_right),
    .luma_column_low      (luma_column_low),
    .luma_column_high     (luma_column_high),
    .luma_bank_enable     (luma_bank_enable),
    .luma_bank_high       (luma_bank_high),
    .luma_row_top         (luma_row_top),
    .luma_line_row_low    (luma_line_row_low),
    .luma_line_row_high   (luma_line_row_high),
    .chroma_next          (chroma_next),
    .chroma_valid         (chroma_valid),
    .chroma_job           (chroma_job),
    .chroma_strip         (chroma_strip),
    .chroma_cand          (chroma_cand),
    .chroma_slot          (chroma_slot),
    .chroma_last          (chroma_last),
    .chroma_picture       (chroma_picture),
    .chroma_layer         (chroma_layer),
    .chroma_fx            (chroma_fx),
    .chroma_fy            (chroma_fy),
    .chroma_rotate        (chroma_rotate),
    .chroma_left          (chroma_left),
    .chroma_right         (chroma_right),
    .chroma_column_low    (chroma_column_low),
    .chroma_column_high   (chroma_column_high),
    .chroma_bank_enable   (chroma_bank_enable),
    .chroma_bank_high     (chroma_bank_high),
    .chroma_row_top       (chroma_row_top),
    .chroma_line_row_low  (chroma_line_row_low),
    .chroma_line_row_high (chroma_line_row_high)
  );

  // line slots
  logic [31:0]  slot_valid;
  logic [31:0]  slot_granted;
  logic [191:0] slot_column;
  logic [287:0] slot_line_row;
  logic [63:0]  slot_picture;
  logic [63:0]  slot_layer;
  logic         lines_idle;
  logic         pick_valid;
  logic [4:0]   pick_slot;
  logic         fill_done;
  logic [4:0]   fill_done_slot;

  ivr_seq_lines u_lines (
    .clk                 (clk),
    .rst                 (rst),
    .cfg_apply           (cfg_apply),
    .prog_valid          (prog_valid),
    .prog_row            (prog_row),
    .prog_picture        (prog_picture),
    .alloc_valid         (alloc_valid),
    .alloc_job           (alloc_job),
    .alloc_picture       (alloc_picture),
    .alloc_layer         (alloc_layer),
    .alloc_column_low    (alloc_column_low),
    .alloc_column_high   (alloc_column_high),
    .alloc_line_row_low  (alloc_line_row_low),
    .alloc_line_row_high (alloc_line_row_high),
    .alloc_next          (alloc_next),
    .oldest_job          (oldest_job),
    .pick_valid          (pick_valid),
    .pick_slot           (pick_slot),
    .fill_done           (fill_done),
    .fill_done_slot      (fill_done_slot),
    .slot_valid          (slot_valid),
    .slot_granted        (slot_granted),
    .slot_column         (slot_column),
    .slot_line_row       (slot_line_row),
    .slot_picture        (slot_picture),
    .slot_layer          (slot_layer),
    .lines_idle          (lines_idle)
  );

  // line fetch
  logic fetch_idle;

  ivr_seq_fetch u_fetch (
    .clk               (clk),
    .rst               (rst),
    .cfg_apply         (cfg_apply),
    .cfg_luma_base     (cfg_luma_base),
    .cfg_cb_base       (cfg_cb_base),
    .cfg_cr_base       (cfg_cr_base),
    .cfg_luma_stride   (cfg_luma_stride),
    .cfg_chroma_stride (cfg_chroma_stride),
    .slot_granted      (slot_granted),
    .slot_column       (slot_column),
    .slot_line_row     (slot_line_row),
    .pick_valid        (pick_valid),
    .pick_slot         (pick_slot),
    .fill_done         (fill_done),
    .fill_done_slot    (fill_done_slot),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .luma_read         (luma_read),
    .chroma_read       (chroma_read),
    .luma_write        (luma_write),
    .chroma_write      (chroma_write),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .axi_error         (axi_error),
    .fetch_idle        (fetch_idle)
  );

  // strip reads
  logic credits_full;
  logic read_idle;

  ivr_seq_read u_read (
    .clk                  (clk),
    .rst                  (rst),
    .luma_y_limit         (luma_y_limit[11:0]),
    .chroma_y_limit       (chroma_y_limit[11:0]),
    .alloc_job            (alloc_job),
    .luma_valid           (luma_valid),
    .luma_job             (luma_job),
    .luma_strip           (luma_strip),
    .luma_cand            (luma_cand),
    .luma_slot            (luma_slot),
    .luma_picture         (luma_picture),
    .luma_layer           (luma_layer),
    .luma_fx              (luma_fx),
    .luma_fy              (luma_fy),
    .luma_rotate          (luma_rotate),
    .luma_left            (luma_left),
    .luma_right           (luma_right),
    .luma_column_low      (luma_column_low),
    .luma_column_high     (luma_column_high),
    .luma_bank_enable     (luma_bank_enable),
    .luma_bank_high       (luma_bank_high),
    .luma_row_top         (luma_row_top),
    .luma_line_row_low    (luma_line_row_low),
    .luma_line_row_high   (luma_line_row_high),
    .luma_next            (luma_next),
    .chroma_valid         (chroma_valid),
    .chroma_job           (chroma_job),
    .chroma_strip         (chroma_strip),
    .chroma_cand          (chroma_cand),
    .chroma_slot          (chroma_slot),
    .chroma_last          (chroma_last),
    .chroma_picture       (chroma_picture),
    .chroma_layer         (chroma_layer),
    .chroma_fx            (chroma_fx),
    .chroma_fy            (chroma_fy),
    .chroma_rotate        (chroma_rotate),
    .chroma_left          (chroma_left),
    .chroma_right         (chroma_right),
    .chroma_column_low    (chroma_column_low),
    .chroma_column_high   (chroma_column_high),
    .chroma_bank_enable   (chroma_bank_enable),
    .chroma_bank_high     (chroma_bank_high),
    .chroma_row_top       (chroma_row_top),
    .chroma_line_row_low  (chroma_line_row_low),
    .chroma_line_row_high (chroma_line_row_high),
    .chroma_next          (chroma_next),
    .slot_valid           (slot_valid),
    .slot_column          (slot_column),
    .slot_line_row        (slot_line_row),
    .slot_picture         (slot_picture),
    .slot_layer           (slot_layer),
    .cur_ready            (cur_ready),
    .credit_return        (credit_return),
    .credits_full         (credits_full),
    .read_idle            (read_idle),
    .luma_read            (luma_read),
    .luma_read_addr       (luma_read_addr),
    .chroma_read          (chroma_read),
    .chroma_read_addr     (chroma_read_addr),
    .lreq_valid           (lreq_valid),
    .lreq_rotate          (lreq_rotate),
    .lreq_left            (lreq_left),
    .lreq_right           (lreq_right),
    .lreq_out             (lreq_out),
    .lreq_fx              (lreq_fx),
    .lreq_fy              (lreq_fy),
    .lreq_cand            (lreq_cand),
    .lreq_strip           (lreq_strip),
    .lreq_row             (lreq_row),
    .lreq_slot            (lreq_slot),
    .lreq_skew            (lreq_skew),
    .creq_valid           (creq_valid),
    .creq_rotate          (creq_rotate),
    .creq_left            (creq_left),
    .creq_right           (creq_right),
    .creq_out             (creq_out),
    .creq_fx              (creq_fx),
    .creq_fy              (creq_fy),
    .creq_cand            (creq_cand),
    .creq_cr              (creq_cr),
    .creq_strip           (creq_strip),
    .creq_row             (creq_row),
    .creq_slot            (creq_slot),
    .creq_last            (creq_last),
    .creq_skew            (creq_skew)
  );

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      busy <= !queue_empty || !credits_full;
      core_idle <= queue_empty && credits_full && resid_idle && fetch_idle && read_idle && lines_idle;
    end
  end

endmodule
