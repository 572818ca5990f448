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

  // beat count and fill slot
  logic       accept;
  logic [8:0] beat;
  logic       fill_slot;
  logic       tile_end;
  logic       next_fill_slot;

  assign accept = cur_tvalid & cur_tready;
  assign tile_end = beat == 9'(TILE_BEATS - 1);
  assign next_fill_slot = (accept & tile_end) ? ~fill_slot : fill_slot;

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
    end else if (accept && cur_tlast != tile_end) begin
      stream_error <= 1'b1;
    end else if (cfg_apply) begin
      stream_error <= 1'b0;
    end
  end

  // write queue of two beats
  // cur_tready comes from a flop, so a beat can arrive in the cycle after the head was blocked by a
  // read of its bank; the second entry takes it.
  logic [1:0]   incoming_bank;
  logic [7:0]   incoming_address;
  logic [1:0]   count;
  logic [1:0]   count_after_write;
  logic [1:0]   next_count;
  logic [127:0] entry_data [2];
  logic [1:0]   entry_bank [2];
  logic [7:0]   entry_address [2];
  logic [1:0]   entry_end;
  logic [1:0]   entry_slot;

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

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_data[0] <= entry_data[1];
      entry_bank[0] <= entry_bank[1];
      entry_address[0] <= entry_address[1];
      entry_end[0] <= entry_end[1];
      entry_slot[0] <= entry_slot[1];
    end
    if (accept) begin
      entry_data[count_after_write[0]] <= cur_tdata;
      entry_bank[count_after_write[0]] <= incoming_bank;
      entry_address[count_after_write[0]] <= incoming_address;
      entry_end[count_after_write[0]] <= tile_end;
      entry_slot[count_after_write[0]] <= fill_slot;
    end
  end

  // slot state
  logic       release_pointer;
  logic [1:0] next_ready;

  always_comb begin
    next_ready = cur_ready;
    if (write_valid && entry_end[0]) begin
      next_ready[entry_slot[0]] = 1'b1;
    end
    if (release_slot) begin
      next_ready[release_pointer] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_ready <= '0;
      release_pointer <= 1'b0;
      cur_tready <= 1'b0;
    end else begin
      cur_ready <= next_ready;
      release_pointer <= release_pointer ^ release_slot;
      cur_tready <= (next_count != 2'd2) & ~next_ready[next_fill_slot];
    end
  end

  assign store_idle = count == 2'd0;

endmodule
