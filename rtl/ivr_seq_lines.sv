module ivr_seq_lines (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_apply,
  input  logic [2:0]   prog_valid,
  input  logic [17:0]  prog_row,
  input  logic [5:0]   prog_picture,
  // allocator job
  input  logic         alloc_valid,
  input  logic [9:0]   alloc_job,
  input  logic [1:0]   alloc_picture,
  input  logic [1:0]   alloc_layer,
  input  logic [5:0]   alloc_column_low,
  input  logic [5:0]   alloc_column_high,
  input  logic [8:0]   alloc_line_row_low,
  input  logic [8:0]   alloc_line_row_high,
  output logic         alloc_next,
  input  logic [9:0]   oldest_job,
  // fetch
  input  logic         pick_valid,
  input  logic [4:0]   pick_slot,
  input  logic         fill_done,
  input  logic [4:0]   fill_done_slot,
  // slot tags and states
  output logic [31:0]  slot_valid,
  output logic [31:0]  slot_granted,
  output logic [191:0] slot_column,
  output logic [287:0] slot_line_row,
  output logic [63:0]  slot_picture,
  output logic [63:0]  slot_layer,
  output logic         lines_idle
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_WAIT,
    SLOT_GRANTED,
    SLOT_FILLING,
    SLOT_VALID
  } slot_state_t;

  slot_state_t state [32];
  logic [9:0]  last_use [32];
  logic [31:0] released;

  function automatic logic job_older(input logic [9:0] first, input logic [9:0] second);
    logic [9:0] distance;
    distance = second - first;
    return (distance != 10'd0) && !distance[9];
  endfunction

  // progress reports, registered at the input
  logic [2:0] report_valid;
  logic [5:0] report_row [3];
  logic [1:0] report_picture [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= '0;
    end else begin
      report_valid <= prog_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      report_row[l] <= prog_row[6*l +: 6];
      report_picture[l] <= prog_picture[2*l +: 2];
    end
  end

  // compare-and-grant, every waiting slot in parallel
  logic [31:0] grant;
  logic [31:0] behind_report;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      logic       layer_valid;
      logic [5:0] layer_row;
      logic [1:0] layer_picture;
      logic [1:0] picture;
      logic       covered;
      logic       ahead;
      case (slot_layer[2*s +: 2])
        2'd0: begin
          layer_valid = report_valid[0];
          layer_row = report_row[0];
          layer_picture = report_picture[0];
        end
        2'd1: begin
          layer_valid = report_valid[1];
          layer_row = report_row[1];
          layer_picture = report_picture[1];
        end
        default: begin
          layer_valid = report_valid[2];
          layer_row = report_row[2];
          layer_picture = report_picture[2];
        end
      endcase
      picture = slot_picture[2*s +: 2];
      covered = (layer_picture == picture) && (layer_row > slot_line_row[9*s + 3 +: 6]);
      ahead = layer_picture == picture + 2'd1;
      grant[s] = (state[s] == SLOT_WAIT) && layer_valid && (covered || ahead);
      behind_report[s] = !layer_valid || (layer_picture == picture + 2'd2);
    end
  end

  // allocator walk: one line of the job a cycle, lower column first
  logic       walk_active;
  logic       walk_second;
  logic [5:0] walk_column;
  logic [8:0] walk_line_row;
  logic [1:0] walk_picture;
  logic [1:0] walk_layer;
  logic [31:0] hit;
  logic [31:0] evictable;
  logic [4:0]  hit_slot;
  logic [4:0]  victim_slot;
  logic        victim_found;
  logic        walk_step;
  logic        walk_row_end;
  logic        walk_end;

  always_comb begin
    hit_slot = '0;
    victim_slot = '0;
    victim_found = 1'b0;
    for (int s = 0; s < 32; s++) begin
      hit[s] = (state[s] != SLOT_FREE) && (slot_column[6*s +: 6] == walk_column)
            && (slot_line_row[9*s +: 9] == walk_line_row) && (slot_picture[2*s +: 2] == walk_picture)
            && (slot_layer[2*s +: 2] == walk_layer);
      evictable[s] = (state[s] == SLOT_FREE) || ((state[s] == SLOT_VALID) && released[s]);
      if (hit[s]) begin
        hit_slot = hit_slot | 5'(s);
      end
    end
    for (int s = 31; s >= 0; s--) begin
      if (evictable[s]) begin
        victim_slot = 5'(s);
        victim_found = 1'b1;
      end
    end
  end

  assign walk_step = walk_active && ((|hit) || victim_found);
  assign walk_row_end = walk_line_row == alloc_line_row_high;
  assign walk_end = walk_row_end && (walk_second || (alloc_column_high == alloc_column_low));
  assign alloc_next = walk_step && walk_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
    end else if (alloc_next) begin
      walk_active <= 1'b0;
    end else if (alloc_valid) begin
      walk_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !walk_active) begin
      walk_second <= 1'b0;
    end else if (walk_step && walk_row_end) begin
      walk_second <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!walk_active) begin
      walk_column <= alloc_column_low;
      walk_line_row <= alloc_line_row_low;
      walk_picture <= alloc_picture;
      walk_layer <= alloc_layer;
    end else if (walk_step) begin
      if (walk_row_end) begin
        walk_column <= alloc_column_high;
        walk_line_row <= alloc_line_row_low;
      end else begin
        walk_line_row <= walk_line_row + 9'd1;
      end
    end
  end

  // A line two pictures behind its layer's report or a new command of its layer is never
  // needed again. It is dropped, because with two-bit tags it would otherwise be hit by the
  // picture four later. While a layer's report is invalid its tag is unknown, so every line of
  // the layer that no job needs is dropped then too.
  logic [31:0] stale;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      stale[s] = (state[s] == SLOT_VALID) && released[s]
              && (behind_report[s] || (walk_active && (slot_layer[2*s +: 2] == walk_layer)
                                       && (walk_picture == slot_picture[2*s +: 2] + 2'd2)));
    end
  end

  // slot updates
  logic [31:0] touched;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      touched[s] = walk_step && ((|hit) ? (hit_slot == 5'(s)) : (victim_slot == 5'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_apply) begin
      for (int s = 0; s < 32; s++) begin
        state[s] <= SLOT_FREE;
      end
    end else begin
      for (int s = 0; s < 32; s++) begin
        if (touched[s] && !(|hit)) begin
          state[s] <= SLOT_WAIT;
        end else if (grant[s]) begin
          state[s] <= SLOT_GRANTED;
        end else if (pick_valid && (pick_slot == 5'(s)) && (state[s] == SLOT_GRANTED)) begin
          state[s] <= SLOT_FILLING;
        end else if (fill_done && (fill_done_slot == 5'(s)) && (state[s] == SLOT_FILLING)) begin
          state[s] <= SLOT_VALID;
        end else if (stale[s] && !touched[s]) begin
          state[s] <= SLOT_FREE;
        end
      end
    end
  end

  // The release is kept as a flag, because a last-use number left behind would wrap around the
  // oldest job. A slot is released while the last row request of its last job may still be in
  // the bank address flops; a refill writes it at the earliest after an address and read round
  // trip, long after that read.
  always_ff @(posedge clk) begin
    if (rst) begin
      released <= '0;
    end else begin
      for (int s = 0; s < 32; s++) begin
        if (touched[s]) begin
          released[s] <= 1'b0;
        end else if ((state[s] != SLOT_FREE) && job_older(last_use[s], oldest_job)) begin
          released[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (touched[s]) begin
        last_use[s] <= alloc_job;
        if (!(|hit)) begin
          slot_column[6*s +: 6] <= walk_column;
          slot_line_row[9*s +: 9] <= walk_line_row;
          slot_picture[2*s +: 2] <= walk_picture;
          slot_layer[2*s +: 2] <= walk_layer;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      slot_valid[s] = state[s] == SLOT_VALID;
      slot_granted[s] = state[s] == SLOT_GRANTED;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_idle <= 1'b1;
    end else begin
      lines_idle <= 1'b1;
      for (int s = 0; s < 32; s++) begin
        if ((state[s] != SLOT_FREE) && (state[s] != SLOT_VALID)) begin
          lines_idle <= 1'b0;
        end
      end
    end
  end

  // a matching report grants every waiting slot by the end of the next cycle
  for (genvar s = 0; s < 32; s++) begin : g_grant_check
    assert property (@(posedge clk) disable iff (rst) (state[s] == SLOT_WAIT) && grant[s] && !cfg_apply |=> state[s] == SLOT_GRANTED);
  end

endmodule
