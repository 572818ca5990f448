module ivr_resid_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_apply,

  input  logic         cur_tvalid,
  output logic         cur_tready,
  input  logic [127:0] cur_tdata,
  input  logic         cur_tlast,

  input  logic [2:0]   read_busy,
  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  input  logic         release_slot,
  output logic [1:0]   cur_ready,
  output logic         stream_error,
  output logic         store_idle
);

  localparam int TILE_BEATS = 384;
  localparam int QUEUE = 3;

  // stream pin registers
  // cur_tvalid, cur_tdata and cur_tlast reach nothing but these flops. Data and tlast load in every
  // cycle, because a beat stays here for one cycle only and then enters the write queue.
  logic         pin_valid;
  logic [127:0] pin_data;
  logic         pin_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cur_tvalid & cur_tready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= cur_tdata;
    pin_last <= cur_tlast;
  end

  // beat count and fill slot
  logic       accept;
  logic [8:0] beat;
  logic       fill_slot;
  logic       tile_end;
  logic       next_fill_slot;
  logic       next_tile_end;

  assign accept = pin_valid;
  assign tile_end = beat == 9'(TILE_BEATS - 1);
  assign next_fill_slot = (accept & tile_end) ? ~fill_slot : fill_slot;
  assign next_tile_end = accept ? (beat == 9'(TILE_BEATS - 2)) : tile_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      fill_slot <= 1'b0;
    end else if (accept) begin
      beat <= tile_end ? '0 : beat + 9'd1;
      fill_slot <= next_fill_slot;
    end
  end

  // tlast check
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_error <= 1'b0;
    end else if (accept && pin_last != tile_end) begin
      stream_error <= 1'b1;
    end else if (cfg_apply) begin
      stream_error <= 1'b0;
    end
  end

  // write queue of three beats
  // When a read blocks the head, cur_tready falls only at the next edge, so the queue must still
  // take the beat in the pin register and the beat that arrives in that cycle.
  logic [1:0]   incoming_bank;
  logic [7:0]   incoming_address;
  logic [1:0]   count;
  logic [1:0]   count_after_write;
  logic [1:0]   next_count;
  logic [127:0] entry_data [QUEUE];
  logic [1:0]   entry_bank [QUEUE];
  logic [7:0]   entry_address [QUEUE];
  logic [QUEUE-1:0] entry_end;
  logic [QUEUE-1:0] entry_slot;

  ivr_resid_address u_address (
    .slot    (fill_slot),
    .offset  (beat),
    .bank    (incoming_bank),
    .address (incoming_address)
  );

  logic blocked;

  always_comb begin
    blocked = 1'b0;
    for (int b = 0; b < 3; b++) begin
      blocked = blocked | (read_busy[b] & (entry_bank[0] == 2'(b)));
    end
  end

  assign write_valid = (count != 2'd0) & ~blocked;
  assign write_bank = entry_bank[0];
  assign write_address = entry_address[0];
  assign write_data = entry_data[0];

  assign count_after_write = count - {1'b0, write_valid};
  assign next_count = count_after_write + {1'b0, accept};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= next_count;
    end
  end

  function automatic int above(input int e);
    return (e + 1 < QUEUE) ? e + 1 : e;
  endfunction

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE; e++) begin
      if (accept && (count_after_write == 2'(e))) begin
        entry_data[e] <= pin_data;
        entry_bank[e] <= incoming_bank;
        entry_address[e] <= incoming_address;
        entry_end[e] <= tile_end;
        entry_slot[e] <= fill_slot;
      end else if (write_valid) begin
        entry_data[e] <= entry_data[above(e)];
        entry_bank[e] <= entry_bank[above(e)];
        entry_address[e] <= entry_address[above(e)];
        entry_end[e] <= entry_end[above(e)];
        entry_slot[e] <= entry_slot[above(e)];
      end
    end
  end

  // slot state
  logic       release_pointer;
  logic [1:0] released;
  logic [1:0] completed;
  logic [1:0] next_ready;

  assign released = {release_slot & release_pointer, release_slot & ~release_pointer};
  assign completed = {entry_end[0] & entry_slot[0], entry_end[0] & ~entry_slot[0]};
  assign next_ready = (cur_ready | ({2{write_valid}} & completed)) & ~released;

  // cur_tready cannot see this cycle's cur_tvalid, so it counts a beat as taken whenever it is
  // high: that beat needs its queue entry, and it may be the last of a tile, after which the next
  // beat goes to the other slot. write_valid is decided late, behind the bank of the residual
  // read, so cur_tready is formed for both outcomes and write_valid selects one last.
  function automatic logic slot_free(input logic [1:0] ready, input logic slot, input logic last_pending);
    return !ready[slot] && !(last_pending && ready[!slot]);
  endfunction

  logic [2:0] held;
  logic       last_pending;
  logic       ready_if_write;
  logic       ready_if_wait;

  assign held = 3'(count) + 3'(accept) + 3'(cur_tready);
  assign last_pending = cur_tready & next_tile_end;
  assign ready_if_write = (held < 3'(QUEUE + 1)) && slot_free((cur_ready | completed) & ~released, next_fill_slot, last_pending);
  assign ready_if_wait = (held < 3'(QUEUE)) && slot_free(cur_ready & ~released, next_fill_slot, last_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_ready <= '0;
      release_pointer <= 1'b0;
      cur_tready <= 1'b0;
    end else begin
      cur_ready <= next_ready;
      release_pointer <= release_pointer ^ release_slot;
      cur_tready <= write_valid ? ready_if_write : ready_if_wait;
    end
  end

  assign store_idle = (count == 2'd0) & ~pin_valid;

endmodule
