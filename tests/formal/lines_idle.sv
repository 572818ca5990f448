module lines_idle_formal #(
  parameter int LAYER = 0,
  parameter bit SPLIT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         cmd_valid,
  input  logic [113:0] cmd_data,
  input  logic [2:0]   prog_valid,
  input  logic [17:0]  prog_row,
  input  logic [5:0]   prog_picture,
  input  logic         m_axi_arready,
  input  logic         m_axi_rvalid,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic [12:0]  cfg_pic_width,
  input  logic [12:0]  cfg_pic_height,
  input  logic [39:0]  cfg_luma_base,
  input  logic [39:0]  cfg_cb_base,
  input  logic [39:0]  cfg_cr_base,
  input  logic [15:0]  cfg_luma_stride,
  input  logic [15:0]  cfg_chroma_stride,
  input  logic         cfg_hold,
  input  logic         cfg_apply,
  input  logic [1:0]   cur_ready,
  input  logic         credit_return,
  input  logic         resid_idle,
  input  logic         probe_tie
);

  logic         cmd_ready;
  logic         m_axi_arvalid;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rready;
  logic         core_idle;
  logic         busy;
  logic         axi_error;
  // output of the C0 sequencer only
  logic         command_error;
  logic [7:0]   luma_read;
  logic [63:0]  luma_read_addr;
  logic [1:0]   chroma_read;
  logic [15:0]  chroma_read_addr;
  logic [7:0]   luma_write;
  logic [1:0]   chroma_write;
  logic [7:0]   fill_addr;
  logic [127:0] fill_data;
  logic         lreq_valid;
  logic [5:0]   lreq_rotate;
  logic [3:0]   lreq_left;
  logic [3:0]   lreq_right;
  logic         lreq_out;
  logic [1:0]   lreq_fx;
  logic [1:0]   lreq_fy;
  logic [1:0]   lreq_cand;
  logic [2:0]   lreq_strip;
  logic [5:0]   lreq_row;
  logic         lreq_slot;
  logic [1:0]   lreq_skew;
  logic         creq_valid;
  logic [4:0]   creq_rotate;
  logic [3:0]   creq_left;
  logic [3:0]   creq_right;
  logic         creq_out;
  logic [2:0]   creq_fx;
  logic [2:0]   creq_fy;
  logic [1:0]   creq_cand;
  logic         creq_cr;
  logic [1:0]   creq_strip;
  logic [4:0]   creq_row;
  logic         creq_slot;
  logic         creq_last;
  logic         creq_skew;
  logic [2:0]   luma_edge_group;
  logic [4:0]   chroma_edge_byte;

  ivr_seq u_seq (.*);

  // reset in the first cycle only
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  formal_assume u_reset_first (.condition(started != rst));

  // configuration handshake as the register core drives it
  logic [1:0]  hold_history;
  logic        request_raised;
  logic [12:0] last_width;
  logic [12:0] last_height;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_history <= '0;
      request_raised <= 1'b0;
    end else begin
      hold_history <= {hold_history[0], cfg_hold};
      request_raised <= cfg_hold && (request_raised || (core_idle && (&hold_history)));
    end
    last_width <= cfg_pic_width;
    last_height <= cfg_pic_height;
  end

  formal_assume u_apply_after_request (.condition(!started || !cfg_apply || request_raised));
  formal_assume u_size_at_apply (
    .condition(!started || cfg_apply || ((cfg_pic_width == last_width) && (cfg_pic_height == last_height)))
  );

  // Layered invariants. The job of layer N proves those of layer N by induction and assumes
  // those of the layers below, which are proved without any of layer N or above. Layer 0 asserts
  // every invariant at once, for the bounded check of the fault copy.
  localparam int QUEUE = 1;
  localparam int PIPELINES = 2;
  localparam int PROBE = 3;
  localparam int ENGINES = 4;
  localparam int TAGS = 5;
  localparam int KEYS = 6;
  localparam int SLOTS = 7;
  localparam int IDLE = 8;

  // Free constants of a run: the invariant that a split run checks, fixed by its constraint
  // file, and a probe job with picture limits, under which the lines of a job are stated.
  logic [127:0] choice;
  logic [10:0]  target;
  logic [37:0]  probe_job;
  logic [51:0]  probe_limits;

  lines_idle_choice u_choice (.value(choice));

  assign target = choice[10:0];
  assign probe_job = choice[48:11];
  assign probe_limits = choice[100:49];

  // picture limits follow the configuration one cycle late
  lines_idle_check #(QUEUE, LAYER) u_limits (
    .condition(!started || ((u_seq.luma_x_limit == last_width - 13'd1) && (u_seq.luma_y_limit == last_height - 13'd1)
                            && (u_seq.chroma_x_limit == {1'b0, last_width[12:1]} - 13'd1)
                            && (u_seq.chroma_y_limit == {1'b0, last_height[12:1]} - 13'd1)))
  );

  // a raised request finds the queue drained and closed
  lines_idle_check #(QUEUE, LAYER) u_request_drained (
    .condition(!started || !request_raised || (u_seq.queue_empty && !cmd_ready))
  );

  // cmd_ready and core_idle each lag by one flop
  lines_idle_check #(QUEUE, LAYER) u_hold_closes (.condition(!started || !hold_history[0] || !cmd_ready));
  lines_idle_check #(QUEUE, LAYER) u_idle_drained (
    .condition(!started || !core_idle || !hold_history[1] || (u_seq.u_cmd.write_tile == u_seq.u_cmd.free_tile))
  );

  // tile pointers
  logic [3:0] write_tile;
  logic [3:0] free_tile;
  logic [3:0] alloc_tile;
  logic [3:0] luma_tile;
  logic [3:0] chroma_tile;
  logic [3:0] queued;
  logic [9:0] alloc_job;
  logic [9:0] luma_job;
  logic [9:0] chroma_job;
  logic [9:0] job_base;

  assign write_tile = u_seq.u_cmd.write_tile;
  assign free_tile = u_seq.u_cmd.free_tile;
  assign alloc_tile = u_seq.u_cmd.alloc_tile;
  assign luma_tile = u_seq.u_cmd.luma_tile;
  assign chroma_tile = u_seq.u_cmd.chroma_tile;
  assign queued = write_tile - free_tile;
  assign alloc_job = u_seq.u_cmd.alloc_job;
  assign luma_job = u_seq.u_cmd.luma_job;
  assign chroma_job = u_seq.u_cmd.chroma_job;
  assign job_base = {free_tile, 6'd0};

  function automatic logic [9:0] position(input logic [9:0] job, input logic [9:0] base);
    return job - base;
  endfunction

  function automatic logic in_queue(input logic [3:0] tile, input logic [3:0] first, input logic [3:0] count);
    return 4'(tile - first) < count;
  endfunction

  function automatic logic [1:0] last_cand(input logic [3:0] tile);
    return u_seq.u_cmd.queue_last_cand[tile[1:0]];
  endfunction

  lines_idle_check #(QUEUE, LAYER) u_queue_empty (.condition(!started || (u_seq.queue_empty == (queued == 4'd0))));
  lines_idle_check #(QUEUE, LAYER) u_queue_count (
    .condition(!started || ((queued <= 4'd4) && (!cmd_ready || (queued < 4'd4))))
  );
  lines_idle_check #(QUEUE, LAYER) u_alloc_in_queue (.condition(!started || (4'(alloc_tile - free_tile) <= queued)));
  lines_idle_check #(QUEUE, LAYER) u_luma_in_queue (.condition(!started || (4'(luma_tile - free_tile) <= queued)));
  lines_idle_check #(QUEUE, LAYER) u_chroma_in_queue (
    .condition(!started || (4'(chroma_tile - free_tile) <= queued))
  );
  lines_idle_check #(QUEUE, LAYER) u_alloc_at_tile_start (
    .condition(!started || (alloc_tile != write_tile) || (alloc_job[5:0] == 6'd0))
  );
  lines_idle_check #(QUEUE, LAYER) u_luma_at_tile_start (
    .condition(!started || (luma_tile != write_tile) || (luma_job[5:0] == 6'd0))
  );
  lines_idle_check #(QUEUE, LAYER) u_chroma_at_tile_start (
    .condition(!started || (chroma_tile != write_tile) || (chroma_job[5:0] == 6'd1))
  );
  lines_idle_check #(QUEUE, LAYER) u_alloc_cand (
    .condition(!started || (alloc_tile == write_tile) || (alloc_job[2:1] <= last_cand(alloc_tile)))
  );
  lines_idle_check #(QUEUE, LAYER) u_luma_cand (
    .condition(!started || (luma_tile == write_tile) || (luma_job[2:1] <= last_cand(luma_tile)))
  );
  lines_idle_check #(QUEUE, LAYER) u_chroma_cand (
    .condition(!started || (chroma_tile == write_tile) || (chroma_job[2:1] <= last_cand(chroma_tile)))
  );

  // job order: a strip job starts only after the allocator has passed it
  logic [9:0] luma_after_alloc;

  always_comb begin
    if (alloc_job[2:1] != last_cand(alloc_tile)) begin
      luma_after_alloc = {alloc_job[9:3], alloc_job[2:1] + 2'd1, 1'b0};
    end else if (alloc_job[5:3] != 3'd7) begin
      luma_after_alloc = {alloc_job[9:6], alloc_job[5:3] + 3'd1, 3'd0};
    end else begin
      luma_after_alloc = {alloc_job[9:6] + 4'd1, 6'd0};
    end
  end

  lines_idle_check #(QUEUE, LAYER) u_luma_order (
    .condition(!started || (alloc_job[0] ? ((position(luma_job, job_base) < position(alloc_job, job_base))
                                            || (luma_job == luma_after_alloc))
                                         : (position(luma_job, job_base) <= position(alloc_job, job_base))))
  );
  lines_idle_check #(QUEUE, LAYER) u_chroma_order (
    .condition(!started || (position(chroma_job, job_base) <= position(alloc_job, job_base) + 10'(!alloc_job[0])))
  );

  // valid flags of the job pipelines fill in order and follow their input
  lines_idle_check #(QUEUE, LAYER) u_alloc_pipeline (
    .condition(!started
               || ((!u_seq.u_cmd.u_alloc_job.valid_a || u_seq.u_cmd.u_alloc_job.in_valid)
                   && (!u_seq.u_cmd.u_alloc_job.valid_b || u_seq.u_cmd.u_alloc_job.valid_a)
                   && (!u_seq.u_cmd.u_alloc_job.out_valid || u_seq.u_cmd.u_alloc_job.valid_b)))
  );
  lines_idle_check #(QUEUE, LAYER) u_luma_pipeline (
    .condition(!started
               || ((!u_seq.u_cmd.u_luma_job.valid_a || u_seq.u_cmd.u_luma_job.in_valid)
                   && (!u_seq.u_cmd.u_luma_job.valid_b || u_seq.u_cmd.u_luma_job.valid_a)
                   && (!u_seq.u_cmd.u_luma_job.out_valid || u_seq.u_cmd.u_luma_job.valid_b)))
  );
  lines_idle_check #(QUEUE, LAYER) u_chroma_pipeline (
    .condition(!started
               || ((!u_seq.u_cmd.u_chroma_job.valid_a || u_seq.u_cmd.u_chroma_job.in_valid)
                   && (!u_seq.u_cmd.u_chroma_job.valid_b || u_seq.u_cmd.u_chroma_job.valid_a)
                   && (!u_seq.u_cmd.u_chroma_job.out_valid || u_seq.u_cmd.u_chroma_job.valid_b)))
  );

  // The walk and the strip engines move the pointers, so their control belongs here.
  lines_idle_check #(QUEUE, LAYER) u_walk_active (
    .condition(!started || !u_seq.u_lines.walk_active || (u_seq.alloc_valid && (alloc_tile != write_tile)))
  );
  lines_idle_check #(QUEUE, LAYER) u_luma_engine (
    .condition(!started || (u_seq.u_read.u_luma.state == 2'd0)
               || (u_seq.luma_valid && (position(luma_job, job_base) < position(alloc_job, job_base))))
  );
  lines_idle_check #(QUEUE, LAYER) u_chroma_engine (
    .condition(!started || (u_seq.u_read.u_chroma.state == 2'd0)
               || (u_seq.chroma_valid && (position(chroma_job, job_base) < position(alloc_job, job_base))))
  );

  // job pipelines: a valid stage holds what its inputs give now
  function automatic logic [11:0] clamp_to(input logic signed [14:0] value, input logic [12:0] limit);
    if (value < 0) begin
      return 12'd0;
    end else if (value > $signed({2'b00, limit})) begin
      return 12'(limit);
    end else begin
      return 12'(value);
    end
  endfunction

  // {column low, column high, line row low, line row high} of a job
  function automatic logic [29:0] job_lines(input logic [37:0] job, input logic [51:0] limits);
    logic               chroma;
    logic [5:0]         tile_x;
    logic [5:0]         tile_y;
    logic [2:0]         strip;
    logic [11:0]        dvx;
    logic [7:0]         dvy;
    logic signed [14:0] base_x;
    logic signed [14:0] base_y;
    logic signed [14:0] step_x;
    logic signed [14:0] step_y;
    logic [12:0]        x_limit;
    logic [12:0]        y_limit;
    logic [8:0]         x_first;
    logic [8:0]         x_last;
    logic [9:0]         y_first;
    logic [9:0]         y_last;
    {chroma, tile_x, tile_y, strip, dvx, dvy} = job;
    base_x = chroma ? $signed({4'b0000, tile_x, strip[1:0], 3'b000}) : $signed({3'b000, tile_x, strip, 3'b000});
    base_y = chroma ? $signed({4'b0000, tile_y, 5'b00000}) : $signed({3'b000, tile_y, 6'b000000});
    step_x = chroma ? 15'($signed(dvx[11:1])) : 15'($signed(dvx));
    step_y = chroma ? 15'($signed(dvy[7:1])) : 15'($signed(dvy));
    x_limit = chroma ? limits[25:13] : limits[51:39];
    y_limit = chroma ? limits[12:0] : limits[38:26];
    x_first = 9'(clamp_to(base_x + step_x - (chroma ? 15'sd1 : 15'sd3), x_limit) >> 3);
    x_last = 9'(clamp_to(base_x + step_x + (chroma ? 15'sd9 : 15'sd11), x_limit) >> 3);
    y_first = 10'(clamp_to(base_y + step_y - (chroma ? 15'sd1 : 15'sd3), y_limit) >> 2);
    y_last = 10'(clamp_to(base_y + step_y + (chroma ? 15'sd33 : 15'sd67), y_limit) >> 2);
    return {chroma ? x_first[7:2] : x_first[8:3], chroma ? x_last[7:2] : x_last[8:3],
            chroma ? y_first[8:0] : y_first[9:1], chroma ? y_last[8:0] : y_last[9:1]};
  endfunction

  // {chroma, tile x, tile y, strip, dvx, dvy} of a queued job
  function automatic logic [37:0] job_inputs(input logic [9:0] job);
    logic [95:0] vectors;
    vectors = u_seq.u_cmd.queue_vectors[job[7:6]];
    return {job[0], u_seq.u_cmd.queue_tile_x[job[7:6]], u_seq.u_cmd.queue_tile_y[job[7:6]], job[5:3],
            vectors[24*job[2:1] + 2 +: 12], vectors[24*job[2:1] + 16 +: 8]};
  endfunction

  logic [51:0] limits;
  logic [29:0] probe_lines;

  assign limits = {u_seq.luma_x_limit, u_seq.luma_y_limit, u_seq.chroma_x_limit, u_seq.chroma_y_limit};
  assign probe_lines = job_lines(probe_job, probe_limits);

  function automatic logic [29:0] queued_job_lines(input logic [9:0] job);
    return job_lines(job_inputs(job), limits);
  endfunction

  function automatic logic probe_names(input logic [9:0] job);
    return (job_inputs(job) == probe_job) && (limits == probe_limits);
  endfunction

  lines_idle_check #(PIPELINES, LAYER) u_alloc_stage_a (
    .condition(!started || !u_seq.u_cmd.u_alloc_job.valid_a
               || ((u_seq.u_cmd.u_alloc_job.chroma_a == u_seq.u_cmd.u_alloc_job.chroma)
                   && (u_seq.u_cmd.u_alloc_job.x_a == u_seq.u_cmd.u_alloc_job.base_x + u_seq.u_cmd.u_alloc_job.step_x
                                                      - (u_seq.u_cmd.u_alloc_job.chroma ? 15'sd1 : 15'sd3))
                   && (u_seq.u_cmd.u_alloc_job.x_end_a == u_seq.u_cmd.u_alloc_job.base_x + u_seq.u_cmd.u_alloc_job.step_x
                                                          + (u_seq.u_cmd.u_alloc_job.chroma ? 15'sd9 : 15'sd11))
                   && (u_seq.u_cmd.u_alloc_job.y_a == u_seq.u_cmd.u_alloc_job.base_y + u_seq.u_cmd.u_alloc_job.step_y
                                                      - (u_seq.u_cmd.u_alloc_job.chroma ? 15'sd1 : 15'sd3))
                   && (u_seq.u_cmd.u_alloc_job.y_end_a == u_seq.u_cmd.u_alloc_job.base_y + u_seq.u_cmd.u_alloc_job.step_y
                                                          + (u_seq.u_cmd.u_alloc_job.chroma ? 15'sd33 : 15'sd67))
                   && (u_seq.u_cmd.u_alloc_job.x_limit_a == u_seq.u_cmd.u_alloc_job.x_limit)
                   && (u_seq.u_cmd.u_alloc_job.y_limit_a == (u_seq.u_cmd.u_alloc_job.chroma ? u_seq.chroma_y_limit
                                                                                              : u_seq.luma_y_limit))))
  );
  lines_idle_check #(PIPELINES, LAYER) u_luma_stage_a (
    .condition(!started || !u_seq.u_cmd.u_luma_job.valid_a
               || ((u_seq.u_cmd.u_luma_job.chroma_a == 1'b0)
                   && (u_seq.u_cmd.u_luma_job.x_a == u_seq.u_cmd.u_luma_job.base_x + u_seq.u_cmd.u_luma_job.step_x - 15'sd3)
                   && (u_seq.u_cmd.u_luma_job.x_end_a == u_seq.u_cmd.u_luma_job.base_x + u_seq.u_cmd.u_luma_job.step_x
                                                         + 15'sd11)
                   && (u_seq.u_cmd.u_luma_job.y_a == u_seq.u_cmd.u_luma_job.base_y + u_seq.u_cmd.u_luma_job.step_y - 15'sd3)
                   && (u_seq.u_cmd.u_luma_job.y_end_a == u_seq.u_cmd.u_luma_job.base_y + u_seq.u_cmd.u_luma_job.step_y
                                                         + 15'sd67)
                   && (u_seq.u_cmd.u_luma_job.x_limit_a == u_seq.luma_x_limit)
                   && (u_seq.u_cmd.u_luma_job.y_limit_a == u_seq.luma_y_limit)))
  );
  lines_idle_check #(PIPELINES, LAYER) u_chroma_stage_a (
    .condition(!started || !u_seq.u_cmd.u_chroma_job.valid_a
               || ((u_seq.u_cmd.u_chroma_job.chroma_a == 1'b1)
                   && (u_seq.u_cmd.u_chroma_job.x_a == u_seq.u_cmd.u_chroma_job.base_x + u_seq.u_cmd.u_chroma_job.step_x
                                                       - 15'sd1)
                   && (u_seq.u_cmd.u_chroma_job.x_end_a == u_seq.u_cmd.u_chroma_job.base_x
                                                           + u_seq.u_cmd.u_chroma_job.step_x + 15'sd9)
                   && (u_seq.u_cmd.u_chroma_job.y_a == u_seq.u_cmd.u_chroma_job.base_y + u_seq.u_cmd.u_chroma_job.step_y
                                                       - 15'sd1)
                   && (u_seq.u_cmd.u_chroma_job.y_end_a == u_seq.u_cmd.u_chroma_job.base_y
                                                           + u_seq.u_cmd.u_chroma_job.step_y + 15'sd33)
                   && (u_seq.u_cmd.u_chroma_job.x_limit_a == u_seq.chroma_x_limit)
                   && (u_seq.u_cmd.u_chroma_job.y_limit_a == u_seq.chroma_y_limit)))
  );

  lines_idle_check #(PIPELINES, LAYER) u_alloc_stage_b (
    .condition(!started || !u_seq.u_cmd.u_alloc_job.valid_b
               || ((u_seq.u_cmd.u_alloc_job.chroma_b == u_seq.u_cmd.u_alloc_job.chroma_a)
                   && (u_seq.u_cmd.u_alloc_job.y_first_b == u_seq.u_cmd.u_alloc_job.y_first)
                   && (u_seq.u_cmd.u_alloc_job.y_last_b == u_seq.u_cmd.u_alloc_job.y_last)
                   && (u_seq.u_cmd.u_alloc_job.g_lines_only.x_first_b
                       == 7'(clamp_to(u_seq.u_cmd.u_alloc_job.x_a, u_seq.u_cmd.u_alloc_job.x_limit_a) >> 5))
                   && (u_seq.u_cmd.u_alloc_job.g_lines_only.x_last_b
                       == 7'(clamp_to(u_seq.u_cmd.u_alloc_job.x_end_a, u_seq.u_cmd.u_alloc_job.x_limit_a) >> 5))))
  );
  lines_idle_check #(PIPELINES, LAYER) u_luma_stage_b (
    .condition(!started || !u_seq.u_cmd.u_luma_job.valid_b
               || ((u_seq.u_cmd.u_luma_job.chroma_b == u_seq.u_cmd.u_luma_job.chroma_a)
                   && (u_seq.u_cmd.u_luma_job.y_first_b == u_seq.u_cmd.u_luma_job.y_first)
                   && (u_seq.u_cmd.u_luma_job.y_last_b == u_seq.u_cmd.u_luma_job.y_last)
                   && (u_seq.u_cmd.u_luma_job.g_window.x_first_b
                       == 9'(clamp_to(u_seq.u_cmd.u_luma_job.x_a, u_seq.u_cmd.u_luma_job.x_limit_a) >> 3))
                   && (u_seq.u_cmd.u_luma_job.g_window.x_last_b
                       == 9'(clamp_to(u_seq.u_cmd.u_luma_job.x_end_a, u_seq.u_cmd.u_luma_job.x_limit_a) >> 3))))
  );
  lines_idle_check #(PIPELINES, LAYER) u_chroma_stage_b (
    .condition(!started || !u_seq.u_cmd.u_chroma_job.valid_b
               || ((u_seq.u_cmd.u_chroma_job.chroma_b == u_seq.u_cmd.u_chroma_job.chroma_a)
                   && (u_seq.u_cmd.u_chroma_job.y_first_b == u_seq.u_cmd.u_chroma_job.y_first)
                   && (u_seq.u_cmd.u_chroma_job.y_last_b == u_seq.u_cmd.u_chroma_job.y_last)
                   && (u_seq.u_cmd.u_chroma_job.g_window.x_first_b
                       == 9'(clamp_to(u_seq.u_cmd.u_chroma_job.x_a, u_seq.u_cmd.u_chroma_job.x_limit_a) >> 3))
                   && (u_seq.u_cmd.u_chroma_job.g_window.x_last_b
                       == 9'(clamp_to(u_seq.u_cmd.u_chroma_job.x_end_a, u_seq.u_cmd.u_chroma_job.x_limit_a) >> 3))))
  );

  // a valid job output gives the lines of the job that its pointer names
  lines_idle_check #(PIPELINES, LAYER) u_alloc_lines (
    .condition(!started || !u_seq.alloc_valid
               || ({u_seq.alloc_column_low, u_seq.alloc_column_high, u_seq.alloc_line_row_low, u_seq.alloc_line_row_high}
                   == queued_job_lines(alloc_job)))
  );
  lines_idle_check #(PIPELINES, LAYER) u_luma_lines (
    .condition(!started || !u_seq.luma_valid
               || ({u_seq.luma_column_low, u_seq.luma_column_high, u_seq.luma_line_row_low, u_seq.luma_line_row_high}
                   == queued_job_lines(luma_job)))
  );
  lines_idle_check #(PIPELINES, LAYER) u_chroma_lines (
    .condition(!started || !u_seq.chroma_valid
               || ({u_seq.chroma_column_low, u_seq.chroma_column_high, u_seq.chroma_line_row_low,
                    u_seq.chroma_line_row_high} == queued_job_lines(chroma_job)))
  );

  // The same lines by value, for the probe job. Later layers compare lines only through these,
  // so no run has to show that two copies of the line arithmetic agree.
  lines_idle_check #(PROBE, LAYER) u_alloc_probe (
    .condition(!started || !u_seq.alloc_valid || !probe_names(alloc_job)
               || ({u_seq.alloc_column_low, u_seq.alloc_column_high, u_seq.alloc_line_row_low, u_seq.alloc_line_row_high}
                   == probe_lines))
  );
  lines_idle_check #(PROBE, LAYER) u_luma_probe (
    .condition(!started || !u_seq.luma_valid || !probe_names(luma_job)
               || ({u_seq.luma_column_low, u_seq.luma_column_high, u_seq.luma_line_row_low, u_seq.luma_line_row_high}
                   == probe_lines))
  );
  lines_idle_check #(PROBE, LAYER) u_chroma_probe (
    .condition(!started || !u_seq.chroma_valid || !probe_names(chroma_job)
               || ({u_seq.chroma_column_low, u_seq.chroma_column_high, u_seq.chroma_line_row_low,
                    u_seq.chroma_line_row_high} == probe_lines))
  );

  // Line rows are compared as distances from the first row of the job, because beyond the
  // picture sizes of the Interface the chroma line rows wrap at 512 in both the walk and the lookup.

  // allocator walk
  lines_idle_check #(ENGINES, LAYER) u_walk_job (
    .condition(!started || !u_seq.u_lines.walk_active
               || ((u_seq.u_lines.walk_picture == u_seq.alloc_picture)
                   && (u_seq.u_lines.walk_layer == u_seq.alloc_layer)
                   && (u_seq.u_lines.walk_column == (u_seq.u_lines.walk_second ? u_seq.alloc_column_high
                                                                               : u_seq.alloc_column_low))
                   && (!u_seq.u_lines.walk_second || (u_seq.alloc_column_high != u_seq.alloc_column_low))
                   && (9'(u_seq.u_lines.walk_line_row - u_seq.alloc_line_row_low)
                       <= 9'(u_seq.alloc_line_row_high - u_seq.alloc_line_row_low))))
  );

  // tag lookup of the strip engines
  lines_idle_check #(ENGINES, LAYER) u_luma_lookup (
    .condition(!started || (u_seq.u_read.u_luma.state != 2'd1)
               || ((u_seq.u_read.u_luma.lookup_picture == u_seq.luma_picture)
                   && (u_seq.u_read.u_luma.lookup_layer == u_seq.luma_layer)))
  );
  lines_idle_check #(ENGINES, LAYER) u_chroma_lookup (
    .condition(!started || (u_seq.u_read.u_chroma.state != 2'd1)
               || ((u_seq.u_read.u_chroma.lookup_picture == u_seq.chroma_picture)
                   && (u_seq.u_read.u_chroma.lookup_layer == u_seq.chroma_layer)))
  );

  // line slots

  for (genvar s = 0; s < 32; s++) begin : g_slot
    logic        pending;
    logic        used;
    logic [9:0]  job;
    logic [9:0]  plane_job;
    logic [1:0]  engine_state;
    logic [8:0]  lookup_line_row;

    assign pending = (u_seq.u_lines.state[s] == 3'd1) || (u_seq.u_lines.state[s] == 3'd2)
                  || (u_seq.u_lines.state[s] == 3'd3);
    assign used = u_seq.u_lines.state[s] != 3'd0;
    assign job = u_seq.u_lines.last_use[s];
    assign plane_job = job[0] ? chroma_job : luma_job;
    assign engine_state = job[0] ? u_seq.u_read.u_chroma.state : u_seq.u_read.u_luma.state;
    assign lookup_line_row = job[0] ? u_seq.u_read.u_chroma.lookup_line_row : u_seq.u_read.u_luma.lookup_line_row;

    // tags of used slots differ
    lines_idle_check #(.LEVEL(TAGS), .TARGET(LAYER), .SPLIT(SPLIT), .INDEX(1024 + s)) u_state (
      .clk(clk), .chosen(target), .condition(!started || (u_seq.u_lines.state[s] <= 3'd4)));

    for (genvar t = s + 1; t < 32; t++) begin : g_other
      lines_idle_check #(.LEVEL(TAGS), .TARGET(LAYER), .SPLIT(SPLIT), .INDEX(32 * s + t)) u_unique (
        .clk(clk), .chosen(target),
        .condition(!started || (u_seq.u_lines.state[t] == 3'd0) || !used
                   || (u_seq.slot_column[6*s +: 6] != u_seq.slot_column[6*t +: 6])
                   || (u_seq.slot_line_row[9*s +: 9] != u_seq.slot_line_row[9*t +: 9])
                   || (u_seq.slot_picture[2*s +: 2] != u_seq.slot_picture[2*t +: 2])
                   || (u_seq.slot_layer[2*s +: 2] != u_seq.slot_layer[2*t +: 2]))
      );
    end

    // a lookup for the tag of a slot that is not VALID matches nothing
    for (genvar side = 0; side < 4; side++) begin : g_key
      logic       found;
      logic [5:0] column;
      logic [8:0] line_row;
      logic [1:0] picture;
      logic [1:0] layer;

      if (side < 2) begin : g_luma
        assign found = (side == 0) ? |u_seq.u_read.u_luma.match_low : |u_seq.u_read.u_luma.match_high;
        assign column = (side == 0) ? u_seq.luma_column_low : u_seq.luma_column_high;
        assign line_row = u_seq.u_read.u_luma.lookup_line_row;
        assign picture = u_seq.u_read.u_luma.lookup_picture;
        assign layer = u_seq.u_read.u_luma.lookup_layer;
      end else begin : g_chroma
        assign found = (side == 2) ? |u_seq.u_read.u_chroma.match_low : |u_seq.u_read.u_chroma.match_high;
        assign column = (side == 2) ? u_seq.chroma_column_low : u_seq.chroma_column_high;
        assign line_row = u_seq.u_read.u_chroma.lookup_line_row;
        assign picture = u_seq.u_read.u_chroma.lookup_picture;
        assign layer = u_seq.u_read.u_chroma.lookup_layer;
      end

      lines_idle_check #(.LEVEL(KEYS), .TARGET(LAYER), .SPLIT(SPLIT), .INDEX(4 * s + side)) u_key (
        .clk(clk), .chosen(target),
        .condition(!started || !pending || !found || (column != u_seq.slot_column[6*s +: 6])
                   || (line_row != u_seq.slot_line_row[9*s +: 9]) || (picture != u_seq.slot_picture[2*s +: 2])
                   || (layer != u_seq.slot_layer[2*s +: 2]))
      );
    end

    // at most one slot hits the walk, so hit_slot names it
    lines_idle_check #(.LEVEL(KEYS), .TARGET(LAYER), .SPLIT(SPLIT), .INDEX(128 + s)) u_single_hit (
      .clk(clk), .chosen(target),
      .condition(!started || !u_seq.u_lines.hit[s] || (u_seq.u_lines.hit_slot == 5'(s)))
    );

    // a slot in WAIT, GRANTED or FILLING waits for a queued job that has not started
    lines_idle_check #(.LEVEL(SLOTS), .TARGET(LAYER), .SPLIT(SPLIT), .INDEX(8 * s + 0)) u_job_queued (
      .clk(clk), .chosen(target),
      .condition(!started || !pending || in_queue(job[9:6], free_tile, queued))
    );
    lines_idle_check #(.LEVEL(SLOTS), .TARGET(LAYER), .SPLIT(SPLIT), .INDEX(8 * s + 1)) u_job_cand (
      .clk(clk), .chosen(target),
      .condition(!started || !pending || (job[2:1] <= last_cand(job[9:6])))
    );
    lines_idle_check #(.LEVEL(SLOTS), .TARGET(LAYER), .SPLIT(SPLIT), .INDEX(8 * s + 2)) u_job_allocated (
      .clk(clk), .chosen(target),
      .condition(!started || !pending
                 || (position(job, job_base) < position(alloc_job, job_base))
                 || ((job == alloc_job) && u_seq.u_lines.walk_active))
    );
    lines_idle_check #(.LEVEL(SLOTS), .TARGET(LAYER), .SPLIT(SPLIT), .INDEX(8 * s + 3)) u_job_unfinished (
      .clk(clk), .chosen(target),
      .condition(!started || !pending || (position(plane_job, job_base) <= position(job, job_base)))
    );
    lines_idle_check #(.LEVEL(SLOTS), .TARGET(LAYER), .SPLIT(SPLIT), .INDEX(8 * s + 4)) u_job_tag (
      .clk(clk), .chosen(target),
      .condition(!started || !pending
                 || ((u_seq.slot_picture[2*s +: 2] == u_seq.u_cmd.queue_picture[job[7:6]])
                     && (u_seq.slot_layer[2*s +: 2] == u_seq.u_cmd.queue_layer[job[7:6]])))
    );
    lines_idle_check #(.LEVEL(SLOTS), .TARGET(LAYER), .SPLIT(SPLIT), .INDEX(8 * s + 5)) u_job_lines (
      .clk(clk), .chosen(target),
      .condition(!started || !pending || !probe_names(job)
                 || (((u_seq.slot_column[6*s +: 6] == probe_lines[29:24])
                      || (u_seq.slot_column[6*s +: 6] == probe_lines[23:18]))
                     && (9'(u_seq.slot_line_row[9*s +: 9] - probe_lines[17:9]) <= 9'(probe_lines[8:0] - probe_lines[17:9]))))
    );
    lines_idle_check #(.LEVEL(SLOTS), .TARGET(LAYER), .SPLIT(SPLIT), .INDEX(8 * s + 6)) u_job_lookup (
      .clk(clk), .chosen(target),
      .condition(!started || !pending || (plane_job != job) || !probe_names(job) || (engine_state != 2'd1)
                 || (9'(lookup_line_row - probe_lines[17:9]) <= 9'(u_seq.slot_line_row[9*s +: 9] - probe_lines[17:9])))
    );
    lines_idle_check #(.LEVEL(SLOTS), .TARGET(LAYER), .SPLIT(SPLIT), .INDEX(8 * s + 7)) u_job_waits (
      .clk(clk), .chosen(target),
      .condition(!started || !pending || (plane_job != job) || (engine_state == 2'd0) || (engine_state == 2'd1))
    );
  end

  // A split run of the slot invariants raises probe_tie in the checked cycle only, which ties the
  // probe to the job of its slot there. Every other cycle leaves the probe free.
  if (SPLIT && (LAYER == SLOTS)) begin : g_tie
    formal_assume u_probe_tie (.condition(!probe_tie || probe_names(u_seq.u_lines.last_use[target[7:3]])));
  end

  // a line slot in WAIT, GRANTED or FILLING keeps a tile in the command queue
  lines_idle_check #(IDLE, LAYER) u_lines_idle (.condition(!started || u_seq.lines_idle || !u_seq.queue_empty));

endmodule

module lines_idle_check #(
  parameter int LEVEL = 1,
  parameter int TARGET = 0,
  parameter bit SPLIT = 1'b0,
  parameter int INDEX = 0
) (
  input logic        clk = 1'b0,
  input logic [10:0] chosen = '0,
  input logic        condition
);

  // The key lemmas (layer 6) follow from the tags (layer 5) in the same cycle, and their runs
  // assume nothing else, which keeps the solver on the slot tags.

  // Split proof: each run checks the invariant that chosen names, and assumes every other one
  // of its layer in the previous cycle only, which keeps the argument an induction over time.
  if ((LEVEL == TARGET) && SPLIT) begin : g_split
    logic held;

    initial held = 1'b1;

    always_ff @(posedge clk) begin
      held <= condition;
    end

    formal_assert u_assert (.condition((chosen != 11'(INDEX)) || condition));
    formal_assume u_held (.condition(held));
  end else if ((TARGET == 0) || (LEVEL == TARGET)) begin : g_proved
    formal_assert u_assert (.condition(condition));
  end else if ((LEVEL < TARGET) && ((TARGET != 6) || (LEVEL == 5))) begin : g_assumed
    formal_assume u_assume (.condition(condition));
  end

endmodule
