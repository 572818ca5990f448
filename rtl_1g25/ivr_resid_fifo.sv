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

  // 15 stored beats and the head register make the 16 beats that the credits allow
  localparam int DEPTH = 15;

  logic [9*LANES-1:0] stored_residual [DEPTH];
  logic [18:0]        stored_user [DEPTH];
  logic               stored_last [DEPTH];
  logic [DEPTH-1:0]   write_pointer;
  logic [DEPTH-1:0]   user_pointer;
  logic [DEPTH-1:0]   low_pointer;
  logic [DEPTH-1:0]   high_pointer;
  logic [3:0]         count;
  logic               head_free;
  logic               from_store;
  logic               bypass;
  logic               store_write;

  // A beat goes straight to the head when the head is free and nothing is stored. Otherwise it is
  // stored, and the head loads from the store whenever it is free.
  assign pop = res_tvalid & res_tready;
  assign head_free = ~res_tvalid | pop;
  assign from_store = head_free & (count != 4'd0);
  assign bypass = head_free & (count == 4'd0) & push;
  assign store_write = push & ~bypass;

  // one-hot pointers
  // The read pointer is kept three times, for the user bits and for each half of the lanes,
  // because a single copy would drive the whole 92-bit select through a long buffer chain.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= DEPTH'(1);
      user_pointer <= DEPTH'(1);
      low_pointer <= DEPTH'(1);
      high_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (from_store) begin
        user_pointer <= {user_pointer[DEPTH-2:0], user_pointer[DEPTH-1]};
        low_pointer <= {low_pointer[DEPTH-2:0], low_pointer[DEPTH-1]};
        high_pointer <= {high_pointer[DEPTH-2:0], high_pointer[DEPTH-1]};
      end
      count <= count + {3'b0, store_write} - {3'b0, from_store};
    end
  end

  always_ff @(posedge gclk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (store_write && write_pointer[e]) begin
        stored_residual[e] <= push_residual;
        stored_user[e] <= push_user;
        stored_last[e] <= push_last;
      end
    end
  end

  logic [9*LANES-1:0] oldest_residual;
  logic [18:0]        oldest_user;
  logic               oldest_last;

  always_comb begin
    oldest_residual = '0;
    oldest_user = '0;
    oldest_last = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      oldest_residual[0 +: 9*LANES/2] = oldest_residual[0 +: 9*LANES/2]
                                      | ({9*LANES/2{low_pointer[e]}} & stored_residual[e][0 +: 9*LANES/2]);
      oldest_residual[9*LANES/2 +: 9*LANES/2] = oldest_residual[9*LANES/2 +: 9*LANES/2]
                                              | ({9*LANES/2{high_pointer[e]}} & stored_residual[e][9*LANES/2 +: 9*LANES/2]);
      oldest_user = oldest_user | ({19{user_pointer[e]}} & stored_user[e]);
      oldest_last = oldest_last | (user_pointer[e] & stored_last[e]);
    end
  end

  // head register, the residual stream's own flops
  logic [9*LANES-1:0] head_residual;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
    end else if (head_free) begin
      res_tvalid <= from_store | push;
      if (from_store) begin
        res_tlast <= oldest_last;
      end else if (push) begin
        res_tlast <= push_last;
      end
    end
  end

  // The user bits are data under res_tvalid and take no reset, which kept them off the end of the
  // reset tree.
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (from_store) begin
        res_tuser <= oldest_user;
        head_residual <= oldest_residual;
      end else if (push) begin
        res_tuser <= push_user;
        head_residual <= push_residual;
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign res_tdata[16*i +: 16] = {{7{head_residual[9*i+8]}}, head_residual[9*i +: 9]};
  end

  assign fifo_empty = ~res_tvalid;

endmodule
