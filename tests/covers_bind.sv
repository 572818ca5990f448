module ivr_seq_lines_covers #(
  type STATE = logic [2:0]
) (
  input  logic         clk,
  input  logic         rst,
  input  STATE         state [32],
  input  logic [31:0]  stale,
  input  logic [31:0]  touched,
  input  logic [31:0]  hit,
  input  logic [31:0]  released,
  input  logic [31:0]  slot_valid,
  input  logic [9:0]   last_use [32],
  input  logic [9:0]   alloc_job,
  input  logic [9:0]   oldest_job,
  input  logic         walk_step,
  input  logic [5:0]   walk_column,
  input  logic [8:0]   walk_line_row,
  input  logic [1:0]   walk_picture,
  input  logic [1:0]   walk_layer,
  input  logic [191:0] slot_column,
  input  logic [287:0] slot_line_row,
  input  logic [63:0]  slot_picture,
  input  logic [63:0]  slot_layer
);

  int stale_dropped = 0;
  int stale_read_again = 0;
  int flush_with_allocation = 0;
  int job_number_wrap = 0;
  int evict_past_half_range = 0;
  int reset_with_tag3_waiting = 0;

  bit dropped [int];
  logic [9:0] previous_job = '0;

  function automatic int tag_key(int column, int line_row, int picture, int layer);
    return ((column * 512 + line_row) * 4 + picture) * 4 + layer;
  endfunction

  function automatic bit older(input logic [9:0] first, input logic [9:0] second);
    logic [9:0] distance;
    distance = second - first;
    return (distance != 10'd0) && !distance[9];
  endfunction

  // Cover property actions do not run in Verilator, so every cover is counted in an always block.
  always @(posedge clk) begin
    if (!rst) begin
      // a VALID line that a report or a walk two pictures ahead drops
      if (|(stale & ~touched)) stale_dropped++;

      // the allocator writes a slot in the cycle in which that slot turns stale
      if (walk_step && !(|hit) && |(stale & touched)) flush_with_allocation++;

      // the ten-bit job number passes from its top back to zero
      if (alloc_job < previous_job) job_number_wrap++;

      for (int s = 0; s < 32; s++) begin
        if (stale[s] && !touched[s]) begin
          dropped[tag_key(int'(slot_column[6*s +: 6]), int'(slot_line_row[9*s +: 9]),
                          int'(slot_picture[2*s +: 2]), int'(slot_layer[2*s +: 2]))] = 1'b1;
        end
        // a released line last used more than half the number range before the oldest job
        if (touched[s] && !(|hit) && slot_valid[s] && released[s] && !older(last_use[s], oldest_job)) begin
          evict_past_half_range++;
        end
      end
      // a miss on a line that the stale rule dropped, which would otherwise have been hit
      if (walk_step && !(|hit) && dropped.exists(tag_key(int'(walk_column), int'(walk_line_row),
                                                         int'(walk_picture), int'(walk_layer)))) begin
        stale_read_again++;
      end
    end
    previous_job <= alloc_job;
  end

  // a core reset meets a slot in WAIT, the second state code, with picture tag 3
  always @(posedge rst) begin
    for (int s = 0; s < 32; s++) begin
      if (int'(state[s]) == 1 && slot_picture[2*s +: 2] == 2'd3) begin
        reset_with_tag3_waiting++;
        break;
      end
    end
  end

  final begin
    $display("COVER stale_line_dropped %0d", stale_dropped);
    $display("COVER stale_line_read_again %0d", stale_read_again);
    $display("COVER flush_with_allocation %0d", flush_with_allocation);
    $display("COVER job_number_wrap %0d", job_number_wrap);
    $display("COVER evict_past_half_range %0d", evict_past_half_range);
    $display("COVER reset_with_tag3_waiting %0d", reset_with_tag3_waiting);
  end

endmodule

module ivr_seq_covers (
  input  logic clk,
  input  logic rst,
  input  logic cfg_hold,
  input  logic lines_idle,
  input  logic fetch_idle
);

  int commit_with_lines_busy = 0;
  int commit_with_reads_outstanding = 0;
  logic hold_before = 1'b1;

  // the core learns of a COMMIT while it holds a configuration
  always @(posedge clk) begin
    if (!rst && cfg_hold && !hold_before) begin
      if (!lines_idle) commit_with_lines_busy++;
      if (!fetch_idle) commit_with_reads_outstanding++;
    end
    hold_before <= cfg_hold || rst;
  end

  final begin
    $display("COVER commit_with_lines_busy %0d", commit_with_lines_busy);
    $display("COVER commit_with_reads_outstanding %0d", commit_with_reads_outstanding);
  end

endmodule

module ivr_regs_core_covers (
  input  logic clk,
  input  logic rst_n,
  input  logic ack_seen
);

  int stale_ack_at_release = 0;
  logic rst_n_before = 1'b0;

  // the first cycle after the core reset still sees the acknowledge of a cut handshake
  always @(posedge clk) begin
    if (rst_n && !rst_n_before && ack_seen) stale_ack_at_release++;
    rst_n_before <= rst_n;
  end

  final $display("COVER stale_ack_at_release %0d", stale_ack_at_release);

endmodule

module ivr_covers (
  input  logic core_clk,
  input  logic apb_clk,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pready
);
  timeunit 1ns;
  timeprecision 1ps;

  int apb_access_core_clock_stopped = 0;
  realtime last_core_edge = 0.0;

  always @(posedge core_clk) last_core_edge = $realtime;

  // an APB transfer with no core_clk edge in the last 20 ns
  always @(posedge apb_clk) begin
    if (apb_psel && apb_penable && apb_pready && $realtime - last_core_edge > 20.0) begin
      apb_access_core_clock_stopped++;
    end
  end

  final $display("COVER apb_access_core_clock_stopped %0d", apb_access_core_clock_stopped);

endmodule

bind ivr_seq_lines ivr_seq_lines_covers #(.STATE(slot_state_t)) u_covers (.*);
bind ivr_seq ivr_seq_covers u_covers (.*);
bind ivr_regs_core ivr_regs_core_covers u_covers (.*);
bind ivr ivr_covers u_covers (.*);
