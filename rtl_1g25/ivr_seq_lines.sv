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

  // progress pin registers, a copy for each group of eight slots
  localparam int GROUPS = 4;

  logic [2:0]  pin_valid [GROUPS];
  logic [17:0] pin_row [GROUPS];
  logic [5:0]  pin_picture [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rst) begin
        pin_valid[g] <= '0;
      end else begin
        pin_valid[g] <= prog_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      pin_row[g] <= prog_row;
      pin_picture[g] <= prog_picture;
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
          layer_valid = pin_valid[s/8][0];
          layer_row = pin_row[s/8][5:0];
          layer_picture = pin_picture[s/8][1:0];
        end
        2'd1: begin
          layer_valid = pin_valid[s/8][1];
          layer_row = pin_row[s/8][11:6];
          layer_picture = pin_picture[s/8][3:2];
        end
        default: begin
          layer_valid = pin_valid[s/8][2];
          layer_row = pin_row[s/8][17:12];
          layer_picture = pin_picture[s/8][5:4];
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
  logic [31:0] hit;
  logic [31:0] evictable;
  logic [31:0] victim;
  logic        any_hit;
  logic        victim_found;
  logic        walk_step;
  logic        walk_row_end;
  logic        walk_end;

  // the line under the walk, a copy for each group of eight slots
  logic [5:0] group_column [GROUPS];
  logic [8:0] group_line_row [GROUPS];
  logic [1:0] group_picture [GROUPS];
  logic [1:0] group_layer [GROUPS];

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      hit[s] = (state[s] != SLOT_FREE) && (slot_column[6*s +: 6] == group_column[s/8])
            && (slot_line_row[9*s +: 9] == group_line_row[s/8]) && (slot_picture[2*s +: 2] == group_picture[s/8])
            && (slot_layer[2*s +: 2] == group_layer[s/8]);
      evictable[s] = (state[s] == SLOT_FREE) || ((state[s] == SLOT_VALID) && released[s]);
    end
  end

  // lowest evictable slot, from registers alone
  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int s = 0; s < 32; s++) begin
      victim[s] = evictable[s] && !lower;
      lower = lower || evictable[s];
    end
  end

  assign any_hit = |hit;
  assign victim_found = |evictable;
  assign walk_step = walk_active && (any_hit || victim_found);
  assign walk_row_end = group_line_row[0] == alloc_line_row_high;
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
    for (int g = 0; g < GROUPS; g++) begin
      if (!walk_active) begin
        group_column[g] <= alloc_column_low;
        group_line_row[g] <= alloc_line_row_low;
        group_picture[g] <= alloc_picture;
        group_layer[g] <= alloc_layer;
      end else if (walk_step) begin
        if (walk_row_end) begin
          group_column[g] <= alloc_column_high;
          group_line_row[g] <= alloc_line_row_low;
        end else begin
          group_line_row[g] <= group_line_row[g] + 9'd1;
        end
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
              && (behind_report[s] || (walk_active && (slot_layer[2*s +: 2] == group_layer[s/8])
                                       && (group_picture[s/8] == slot_picture[2*s +: 2] + 2'd2)));
    end
  end

  // slot updates
  // Tags are unique among slots in use, because a line is only allocated when nothing hits it, so
  // at most one slot hits.
  logic [31:0] allocate;
  logic [31:0] touched;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      allocate[s] = walk_active && !any_hit && victim[s];
      touched[s] = (walk_active && hit[s]) || allocate[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_apply) begin
      for (int s = 0; s < 32; s++) begin
        state[s] <= SLOT_FREE;
      end
    end else begin
      for (int s = 0; s < 32; s++) begin
        if (grant[s]) begin
          state[s] <= SLOT_GRANTED;
        end else if (allocate[s]) begin
          state[s] <= SLOT_WAIT;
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
        if (allocate[s]) begin
          slot_column[6*s +: 6] <= group_column[s/8];
          slot_line_row[9*s +: 9] <= group_line_row[s/8];
          slot_picture[2*s +: 2] <= group_picture[s/8];
          slot_layer[2*s +: 2] <= group_layer[s/8];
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

  // A report at the pins in cycle n grants every waiting slot that it releases at the end of
  // cycle n+1. The rule is restated here from the ports, so the check also covers the pin register.
  function automatic logic releases(input logic [2:0] valid, input logic [17:0] row, input logic [5:0] picture,
                                    input logic [1:0] layer, input logic [1:0] tag, input logic [5:0] ctu_row);
    logic [1:0] reporter;
    // layer 3 reads the report of layer 2
    reporter = {layer[1], layer[0] & ~layer[1]};
    return valid[reporter] && (((picture[2*reporter +: 2] == tag) && (row[6*reporter +: 6] > ctu_row))
                               || (picture[2*reporter +: 2] == tag + 2'd1));
  endfunction

  for (genvar s = 0; s < 32; s++) begin : g_grant_check
    assert property (@(posedge clk) disable iff (rst)
      (state[s] == SLOT_WAIT) && !cfg_apply && !$past(rst)
      && releases($past(prog_valid), $past(prog_row), $past(prog_picture),
                  slot_layer[2*s +: 2], slot_picture[2*s +: 2], slot_line_row[9*s + 3 +: 6])
      |=> state[s] == SLOT_GRANTED);
  end

endmodule
