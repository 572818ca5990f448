module ivr_regs_core
  import ivr_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,

  output logic    req,
  input  logic    ack,
  input  logic    commit_pending,
  input  config_t transfer,

  input  logic    core_idle,
  input  logic    command_queued,
  output config_t active,
  output logic    config_valid,
  output logic    cfg_hold,
  output logic    cfg_apply
);

  logic       ack_seen;
  logic       pending_seen;
  logic       wanted;
  logic [1:0] held_back;
  logic       raise;
  logic       capture;

  // handshake inputs
  ivr_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_seen)
  );

  ivr_sync u_pending_sync (
    .clk (clk),
    .d   (commit_pending),
    .q   (pending_seen)
  );

  // A request rises only while the ack is seen low, so an ack left over from a handshake that a
  // core reset cut off is never taken for the answer. The ack synchronizer has no reset and shows
  // the true ack once the minimum core reset has passed.
  assign raise = ~req & ~ack_seen & (~config_valid | wanted) & (&held_back) & core_idle;
  assign capture = req & ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (raise) begin
      req <= 1'b1;
    end else if (capture) begin
      req <= 1'b0;
    end
  end

  // The pending flag is followed only between handshakes. It falls at the APB answer, and its own
  // synchronizer may show that a cycle later than the ack, which must not start a second request.
  // Once the request rises the hold stays up until the capture, even if an APB reset clears the flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wanted <= 1'b0;
    end else if (capture) begin
      wanted <= 1'b0;
    end else if (~req & ~ack_seen & ~raise) begin
      wanted <= pending_seen;
    end
  end

  // The sequencer's cmd_ready follows cfg_hold one cycle late, and its core_idle follows an
  // accepted command one cycle late, counting the command pin register. core_idle is trusted only
  // once cfg_hold has been high for the two cycles before, so that a command taken as cfg_hold
  // rose keeps the request down. A further stage in either path needs a further cycle here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_back <= '0;
    end else begin
      held_back <= {held_back[0], cfg_hold};
    end
  end

  // capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      config_valid <= 1'b0;
      cfg_apply <= 1'b0;
    end else begin
      cfg_apply <= capture;
      if (capture) begin
        active <= transfer;
        config_valid <= 1'b1;
      end
    end
  end

  assign cfg_hold = ~config_valid | wanted;

  // the capture invalidates the cache, so no command may wait at the pins or in the queue
  assert property (@(posedge clk) disable iff (!rst_n) $rose(req) |-> !command_queued);

endmodule
