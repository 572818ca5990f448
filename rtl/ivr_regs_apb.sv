module ivr_regs_apb
  import ivr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pslverr,

  input  logic        req,
  output logic        ack,
  output logic        commit_pending,
  output config_t     transfer,

  input  logic        core_rst_n,
  input  logic        core_config_valid,
  input  logic        core_busy,
  input  logic        core_axi_error,
  input  logic        core_stream_error
);

  logic        access;
  logic        write;
  logic        hit_id;
  logic        hit_commit;
  logic        hit_status;
  logic        hit_pic_size;
  logic        hit_luma_base_lo;
  logic        hit_luma_base_hi;
  logic        hit_cb_base_lo;
  logic        hit_cb_base_hi;
  logic        hit_cr_base_lo;
  logic        hit_cr_base_hi;
  logic        hit_stride;
  logic        mapped;
  logic        read_only;
  logic [31:0] read_value;
  logic [31:0] status;

  logic [12:0] pic_width;
  logic [12:0] pic_height;
  logic [31:0] luma_base_lo;
  logic [7:0]  luma_base_hi;
  logic [31:0] cb_base_lo;
  logic [7:0]  cb_base_hi;
  logic [31:0] cr_base_lo;
  logic [7:0]  cr_base_hi;
  logic [15:0] luma_stride;
  logic [15:0] chroma_stride;
  config_t     programmed;
  config_t     committed;
  logic        committed_valid;
  logic        req_seen;
  logic        answer;

  logic        core_rst_n_seen;
  logic        config_valid_seen;
  logic        busy_seen;
  logic        axi_error_seen;
  logic        stream_error_seen;

  // address decode
  assign access = psel & penable;
  assign write = access & pwrite;
  assign hit_id = paddr == ADDR_ID;
  assign hit_commit = paddr == ADDR_COMMIT;
  assign hit_status = paddr == ADDR_STATUS;
  assign hit_pic_size = paddr == ADDR_PIC_SIZE;
  assign hit_luma_base_lo = paddr == ADDR_LUMA_BASE_LO;
  assign hit_luma_base_hi = paddr == ADDR_LUMA_BASE_HI;
  assign hit_cb_base_lo = paddr == ADDR_CB_BASE_LO;
  assign hit_cb_base_hi = paddr == ADDR_CB_BASE_HI;
  assign hit_cr_base_lo = paddr == ADDR_CR_BASE_LO;
  assign hit_cr_base_hi = paddr == ADDR_CR_BASE_HI;
  assign hit_stride = paddr == ADDR_STRIDE;
  assign read_only = hit_id | hit_status;
  assign mapped = read_only | hit_commit | hit_pic_size | hit_luma_base_lo | hit_luma_base_hi |
                  hit_cb_base_lo | hit_cb_base_hi | hit_cr_base_lo | hit_cr_base_hi | hit_stride;

  // programmed registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pic_width <= '0;
      pic_height <= '0;
      luma_base_lo <= '0;
      luma_base_hi <= '0;
      cb_base_lo <= '0;
      cb_base_hi <= '0;
      cr_base_lo <= '0;
      cr_base_hi <= '0;
      luma_stride <= '0;
      chroma_stride <= '0;
    end else if (write) begin
      if (hit_pic_size) begin
        pic_width <= pwdata[12:0];
        pic_height <= pwdata[28:16];
      end
      if (hit_luma_base_lo) begin
        luma_base_lo <= pwdata;
      end
      if (hit_luma_base_hi) begin
        luma_base_hi <= pwdata[7:0];
      end
      if (hit_cb_base_lo) begin
        cb_base_lo <= pwdata;
      end
      if (hit_cb_base_hi) begin
        cb_base_hi <= pwdata[7:0];
      end
      if (hit_cr_base_lo) begin
        cr_base_lo <= pwdata;
      end
      if (hit_cr_base_hi) begin
        cr_base_hi <= pwdata[7:0];
      end
      if (hit_stride) begin
        luma_stride <= pwdata[15:0];
        chroma_stride <= pwdata[31:16];
      end
    end
  end

  // read data
  always_comb begin
    status = '0;
    status[STATUS_CORE_IN_RESET] = ~core_rst_n_seen;
    status[STATUS_COMMIT_PENDING] = commit_pending;
    status[STATUS_CONFIG_VALID] = config_valid_seen;
    status[STATUS_BUSY] = busy_seen;
    status[STATUS_AXI_ERROR] = axi_error_seen;
    status[STATUS_STREAM_ERROR] = stream_error_seen;
  end

  always_comb begin
    case (paddr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_STATUS:       read_value = status;
      ADDR_PIC_SIZE:     read_value = {3'd0, pic_height, 3'd0, pic_width};
      ADDR_LUMA_BASE_LO: read_value = luma_base_lo;
      ADDR_LUMA_BASE_HI: read_value = {24'd0, luma_base_hi};
      ADDR_CB_BASE_LO:   read_value = cb_base_lo;
      ADDR_CB_BASE_HI:   read_value = {24'd0, cb_base_hi};
      ADDR_CR_BASE_LO:   read_value = cr_base_lo;
      ADDR_CR_BASE_HI:   read_value = {24'd0, cr_base_hi};
      ADDR_STRIDE:       read_value = {chroma_stride, luma_stride};
      default:           read_value = '0;
    endcase
  end

  // Read data and the error flag are decoded straight from the address in the access phase.
  // A registered read would return the reset value for an access that straddles the end of reset.
  assign prdata = (access & ~pwrite) ? read_value : '0;
  assign pslverr = access & (~mapped | (pwrite & read_only));

  // committed set
  assign programmed.pic_width = pic_width[12:3];
  assign programmed.pic_height = pic_height[12:3];
  assign programmed.luma_base = {luma_base_hi, luma_base_lo[31:6]};
  assign programmed.cb_base = {cb_base_hi, cb_base_lo[31:5]};
  assign programmed.cr_base = {cr_base_hi, cr_base_lo[31:5]};
  assign programmed.luma_stride = luma_stride[15:6];
  assign programmed.chroma_stride = chroma_stride[15:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
      committed_valid <= 1'b0;
    end else if (write & hit_commit) begin
      committed <= programmed;
      committed_valid <= 1'b1;
    end
  end

  // request from the core
  ivr_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  assign answer = req_seen & ~ack & committed_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (answer) begin
      ack <= 1'b1;
    end else if (~req_seen) begin
      ack <= 1'b0;
    end
  end

  // A new COMMIT in the cycle of the answer keeps the flag, because the transfer takes the older set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (write & hit_commit) begin
      commit_pending <= 1'b1;
    end else if (answer) begin
      commit_pending <= 1'b0;
    end
  end

  // The transfer register has no reset. It changes only at an answer, so a core that captures it
  // while the APB reset asserts still reads one whole set.
  always_ff @(posedge clk) begin
    if (answer) begin
      transfer <= committed;
    end
  end

  // status snapshot
  ivr_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_rst_n_seen)
  );

  ivr_sync u_config_valid_sync (
    .clk (clk),
    .d   (core_config_valid),
    .q   (config_valid_seen)
  );

  ivr_sync u_busy_sync (
    .clk (clk),
    .d   (core_busy),
    .q   (busy_seen)
  );

  ivr_sync u_axi_error_sync (
    .clk (clk),
    .d   (core_axi_error),
    .q   (axi_error_seen)
  );

  ivr_sync u_stream_error_sync (
    .clk (clk),
    .d   (core_stream_error),
    .q   (stream_error_seen)
  );

endmodule
