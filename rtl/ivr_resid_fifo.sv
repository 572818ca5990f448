module ivr_resid_fifo
  import ivr_pkg::LANES;
(
  input  logic                 clk,
  input  logic                 gclk,
  input  logic                 rst,

  input  logic                 push,
  input  logic [9*LANES-1:0]   push_residual,
  input  logic [18:0]          push_user,
  input  logic                 push_last,

  output logic                 res_tvalid,
  input  logic                 res_tready,
  output logic [16*LANES-1:0]  res_tdata,
  output logic [18:0]          res_tuser,
  output logic                 res_tlast,

  output logic                 pop,
  output logic                 fifo_empty
);

  localparam int DEPTH = 16;

  logic [9*LANES-1:0] residual [DEPTH];
  logic [18:0]        user [DEPTH];
  logic [DEPTH-1:0]   last;
  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic [4:0]         count;
  logic [4:0]         next_count;

  assign pop = res_tvalid & res_tready;
  assign next_count = count + {4'b0, push} - {4'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      res_tvalid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {3'b0, push};
      read_pointer <= read_pointer + {3'b0, pop};
      count <= next_count;
      res_tvalid <= next_count != 5'd0;
    end
  end

  // storage
  // user and last are reset so that the stream's control bits are known from reset on
  always_ff @(posedge gclk) begin
    if (push) begin
      residual[write_pointer] <= push_residual;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int e = 0; e < DEPTH; e++) begin
        user[e] <= '0;
      end
      last <= '0;
    end else if (push) begin
      user[write_pointer] <= push_user;
      last[write_pointer] <= push_last;
    end
  end

  // head, residuals sign-extended to 16 bits
  logic [9*LANES-1:0] head;

  assign head = residual[read_pointer];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign res_tdata[16*i +: 16] = {{7{head[9*i+8]}}, head[9*i +: 9]};
  end

  assign res_tuser = user[read_pointer];
  assign res_tlast = last[read_pointer];
  assign fifo_empty = count == 5'd0;

endmodule
