package ivr_pkg;

  localparam int LANES = 8;

  // register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_COMMIT       = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_PIC_SIZE     = 12'h010;
  localparam logic [11:0] ADDR_LUMA_BASE_LO = 12'h014;
  localparam logic [11:0] ADDR_LUMA_BASE_HI = 12'h018;
  localparam logic [11:0] ADDR_CB_BASE_LO   = 12'h01C;
  localparam logic [11:0] ADDR_CB_BASE_HI   = 12'h020;
  localparam logic [11:0] ADDR_CR_BASE_LO   = 12'h024;
  localparam logic [11:0] ADDR_CR_BASE_HI   = 12'h028;
  localparam logic [11:0] ADDR_STRIDE       = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4956_5201;

  // status bits
  localparam int STATUS_CORE_IN_RESET  = 0;
  localparam int STATUS_COMMIT_PENDING = 1;
  localparam int STATUS_CONFIG_VALID   = 2;
  localparam int STATUS_BUSY           = 3;
  localparam int STATUS_AXI_ERROR      = 4;
  localparam int STATUS_STREAM_ERROR   = 5;

  // configuration as the core uses it, without the low bits that must be zero
  typedef struct packed {
    logic [12:3] pic_width;
    logic [12:3] pic_height;
    logic [39:6] luma_base;
    logic [39:5] cb_base;
    logic [39:5] cr_base;
    logic [15:6] luma_stride;
    logic [15:5] chroma_stride;
  } config_t;

endpackage
