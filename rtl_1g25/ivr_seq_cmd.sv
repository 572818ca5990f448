module ivr_seq_cmd (
  input  logic         clk,
  input  logic         rst,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [113:0] cmd_data,
  input  logic         cfg_hold,
  output logic         command_taken,
  output logic [5:0]   command_tile_x,
  output logic [5:0]   command_tile_y,
  output logic [1:0]   command_layer,
  input  logic [12:0]  luma_x_limit,
  input  logic [12:0]  luma_y_limit,
  input  logic [12:0]  chroma_x_limit,
  input  logic [12:0]  chroma_y_limit,
  output logic         queue_empty,
  output logic [9:0]   oldest_job,
  // allocator job
  input  logic         alloc_next,
  output logic         alloc_valid,
  output logic [9:0]   alloc_job,
  output logic [1:0]   alloc_picture,
  output logic [1:0]   alloc_layer,
  output logic [5:0]   alloc_column_low,
  output logic [5:0]   alloc_column_high,
  output logic [8:0]   alloc_line_row_low,
  output logic [8:0]   alloc_line_row_high,
  // luma strip job
  input  logic         luma_next,
  output logic         luma_valid,
  output logic [9:0]   luma_job,
  output logic [2:0]   luma_strip,
  output logic [1:0]   luma_cand,
  output logic         luma_slot,
  output logic [1:0]   luma_picture,
  output logic [1:0]   luma_layer,
  output logic [1:0]   luma_fx,
  output logic [1:0]   luma_fy,
  output logic [5:0]   luma_rotate,
  output logic [3:0]   luma_left,
  output logic [3:0]   luma_right,
  output logic [5:0]   luma_column_low,
  output logic [5:0]   luma_column_high,
  output logic [7:0]   luma_bank_enable,
  output logic [7:0]   luma_bank_high,
  output logic [14:0]  luma_row_top,
  output logic [8:0]   luma_line_row_low,
  output logic [8:0]   luma_line_row_high,
  // chroma strip job
  input  logic         chroma_next,
  output logic         chroma_valid,
  output logic [9:0]   chroma_job,
  output logic [2:0]   chroma_strip,
  output logic [1:0]   chroma_cand,
  output logic         chroma_slot,
  output logic         chroma_last,
  output logic [1:0]   chroma_picture,
  output logic [1:0]   chroma_layer,
  output logic [2:0]   chroma_fx,
  output logic [2:0]   chroma_fy,
  output logic [4:0]   chroma_rotate,
  output logic [3:0]   chroma_left,
  output logic [3:0]   chroma_right,
  output logic [5:0]   chroma_column_low,
  output logic [5:0]   chroma_column_high,
  output logic [1:0]   chroma_bank_enable,
  output logic [1:0]   chroma_bank_high,
  output logic [14:0]  chroma_row_top,
  output logic [8:0]   chroma_line_row_low,
  output logic [8:0]   chroma_line_row_high
);

  // command pin registers
  // cmd_valid and cmd_data reach nothing but these flops. The data loads in every cycle, because a
  // command stays in them for one cycle only and then enters the queue.
  logic         pin_valid;
  logic [113:0] pin_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cmd_valid && cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= cmd_data;
  end

  assign command_taken = pin_valid;
  assign command_tile_x = pin_data[101:96];
  assign command_tile_y = pin_data[107:102];
  assign command_layer = pin_data[109:108];

  // tile queue
  logic [95:0] queue_vectors [4];
  logic [5:0]  queue_tile_x [4];
  logic [5:0]  queue_tile_y [4];
  logic [1:0]  queue_layer [4];
  logic [1:0]  queue_picture [4];
  logic [1:0]  queue_last_cand [4];
  logic [3:0]  write_tile;
  logic [3:0]  free_tile;
  logic        push;
  logic        pop;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [2:0]  held;

  // job pointers: tile, strip, candidate, plane
  logic [3:0]  alloc_tile;
  logic [2:0]  alloc_strip;
  logic [1:0]  alloc_cand_index;
  logic        alloc_chroma;
  logic [3:0]  luma_tile;
  logic [2:0]  luma_strip_index;
  logic [1:0]  luma_cand_index;
  logic [3:0]  chroma_tile;
  logic [2:0]  chroma_strip_index;
  logic [1:0]  chroma_cand_index;

  assign push = pin_valid;
  assign pop = (free_tile != write_tile) && (luma_tile != free_tile) && (chroma_tile != free_tile) && (alloc_tile != free_tile);
  assign count = 3'(write_tile - free_tile);
  assign count_next = count + 3'(push) - 3'(pop);

  // cmd_ready cannot see this cycle's cmd_valid, so it counts a command as taken whenever it is
  // high. The queue and the pin register together hold at most four tiles, which keeps the pin
  // register free to move on at every edge. With three tiles queued and no command offered,
  // cmd_ready therefore drops for one cycle. The pop is decided late, so it enters last.
  assign held = count + 3'(push) + 3'(cmd_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_tile <= '0;
      free_tile <= '0;
      cmd_ready <= 1'b0;
      queue_empty <= 1'b1;
    end else begin
      if (push) begin
        write_tile <= write_tile + 4'd1;
      end
      if (pop) begin
        free_tile <= free_tile + 4'd1;
      end
      cmd_ready <= !cfg_hold && ((held < 3'd4) || (pop && (held == 3'd4)));
      queue_empty <= count_next == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_vectors[write_tile[1:0]] <= pin_data[95:0];
      queue_tile_x[write_tile[1:0]] <= pin_data[101:96];
      queue_tile_y[write_tile[1:0]] <= pin_data[107:102];
      queue_layer[write_tile[1:0]] <= (pin_data[109:108] == 2'd3) ? 2'd2 : pin_data[109:108];
      queue_picture[write_tile[1:0]] <= pin_data[111:110];
      queue_last_cand[write_tile[1:0]] <= pin_data[113:112];
    end
  end

  // pointer steps
  logic alloc_end;
  logic luma_end;
  logic chroma_end;

  assign alloc_end = alloc_chroma && (alloc_cand_index == queue_last_cand[alloc_tile[1:0]]);
  assign luma_end = luma_cand_index == queue_last_cand[luma_tile[1:0]];
  assign chroma_end = chroma_cand_index == queue_last_cand[chroma_tile[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_tile <= '0;
      alloc_strip <= '0;
      alloc_cand_index <= '0;
      alloc_chroma <= 1'b0;
      luma_tile <= '0;
      luma_strip_index <= '0;
      luma_cand_index <= '0;
      chroma_tile <= '0;
      chroma_strip_index <= '0;
      chroma_cand_index <= '0;
    end else begin
      if (alloc_next) begin
        alloc_chroma <= !alloc_chroma;
        if (alloc_chroma) begin
          alloc_cand_index <= alloc_end ? 2'd0 : alloc_cand_index + 2'd1;
        end
        if (alloc_end) begin
          alloc_strip <= alloc_strip + 3'd1;
          if (alloc_strip == 3'd7) begin
            alloc_tile <= alloc_tile + 4'd1;
          end
        end
      end
      if (luma_next) begin
        luma_cand_index <= luma_end ? 2'd0 : luma_cand_index + 2'd1;
        if (luma_end) begin
          luma_strip_index <= luma_strip_index + 3'd1;
          if (luma_strip_index == 3'd7) begin
            luma_tile <= luma_tile + 4'd1;
          end
        end
      end
      if (chroma_next) begin
        chroma_cand_index <= chroma_end ? 2'd0 : chroma_cand_index + 2'd1;
        if (chroma_end) begin
          chroma_strip_index <= chroma_strip_index + 3'd1;
          if (chroma_strip_index == 3'd7) begin
            chroma_tile <= chroma_tile + 4'd1;
          end
        end
      end
    end
  end

  // queue entry selects of the strip jobs, one-hot
  // Each job decode keeps its queue and vector select as one-hot registers beside the pointers,
  // because the decoded pointer bits fed the whole queue read through a buffer tree ahead of the
  // job's address arithmetic.
  logic [3:0]  luma_tile_select;
  logic [15:0] luma_vector_select;
  logic [3:0]  chroma_tile_select;
  logic [15:0] chroma_vector_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_tile_select <= 4'd1;
      luma_vector_select <= 16'd1;
      chroma_tile_select <= 4'd1;
      chroma_vector_select <= 16'd1;
    end else begin
      if (luma_next) begin
        if (!luma_end) begin
          luma_vector_select <= {luma_vector_select[14:0], luma_vector_select[15]};
        end else if (luma_strip_index == 3'd7) begin
          luma_tile_select <= {luma_tile_select[2:0], luma_tile_select[3]};
          luma_vector_select <= 16'd1 << {luma_tile[1:0] + 2'd1, 2'd0};
        end else begin
          luma_vector_select <= 16'd1 << {luma_tile[1:0], 2'd0};
        end
      end
      if (chroma_next) begin
        if (!chroma_end) begin
          chroma_vector_select <= {chroma_vector_select[14:0], chroma_vector_select[15]};
        end else if (chroma_strip_index == 3'd7) begin
          chroma_tile_select <= {chroma_tile_select[2:0], chroma_tile_select[3]};
          chroma_vector_select <= 16'd1 << {chroma_tile[1:0] + 2'd1, 2'd0};
        end else begin
          chroma_vector_select <= 16'd1 << {chroma_tile[1:0], 2'd0};
        end
      end
    end
  end

  logic [23:0] luma_vector;
  logic [5:0]  luma_tile_x;
  logic [5:0]  luma_tile_y;
  logic [23:0] chroma_vector;
  logic [5:0]  chroma_tile_x;
  logic [5:0]  chroma_tile_y;

  always_comb begin
    luma_vector = '0;
    chroma_vector = '0;
    for (int e = 0; e < 16; e++) begin
      luma_vector = luma_vector | ({24{luma_vector_select[e]}} & queue_vectors[e/4][24*(e%4) +: 24]);
      chroma_vector = chroma_vector | ({24{chroma_vector_select[e]}} & queue_vectors[e/4][24*(e%4) +: 24]);
    end
    luma_tile_x = '0;
    luma_tile_y = '0;
    chroma_tile_x = '0;
    chroma_tile_y = '0;
    for (int t = 0; t < 4; t++) begin
      luma_tile_x = luma_tile_x | ({6{luma_tile_select[t]}} & queue_tile_x[t]);
      luma_tile_y = luma_tile_y | ({6{luma_tile_select[t]}} & queue_tile_y[t]);
      chroma_tile_x = chroma_tile_x | ({6{chroma_tile_select[t]}} & queue_tile_x[t]);
      chroma_tile_y = chroma_tile_y | ({6{chroma_tile_select[t]}} & queue_tile_y[t]);
    end
  end

  // job numbers and the oldest unfinished job
  function automatic logic older(input logic [9:0] first, input logic [9:0] second);
    logic [9:0] distance;
    distance = second - first;
    return (distance != 10'd0) && !distance[9];
  endfunction

  assign alloc_job = {alloc_tile, alloc_strip, alloc_cand_index, alloc_chroma};
  assign luma_job = {luma_tile, luma_strip_index, luma_cand_index, 1'b0};
  assign chroma_job = {chroma_tile, chroma_strip_index, chroma_cand_index, 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_job <= '0;
    end else begin
      oldest_job <= older(chroma_job, luma_job) ? chroma_job : luma_job;
    end
  end

  // allocator job decode
  logic [11:0] alloc_dvx;
  logic [7:0]  alloc_dvy;
  logic        alloc_present;

  assign alloc_present = alloc_tile != write_tile;
  assign alloc_dvx = queue_vectors[alloc_tile[1:0]][24*alloc_cand_index + 2 +: 12];
  assign alloc_dvy = queue_vectors[alloc_tile[1:0]][24*alloc_cand_index + 16 +: 8];
  assign alloc_picture = queue_picture[alloc_tile[1:0]];
  assign alloc_layer = queue_layer[alloc_tile[1:0]];

  // the allocator needs only the line ranges of its job
  logic [5:0]  alloc_rotate_unused;
  logic [3:0]  alloc_left_unused;
  logic [3:0]  alloc_right_unused;
  logic [7:0]  alloc_bank_enable_unused;
  logic [7:0]  alloc_bank_high_unused;
  logic [14:0] alloc_row_top_unused;

  ivr_seq_job #(.WINDOW(1'b0)) u_alloc_job (
    .clk            (clk),
    .rst            (rst),
    .flush          (alloc_next),
    .in_valid       (alloc_present),
    .chroma         (alloc_chroma),
    .tile_x         (queue_tile_x[alloc_tile[1:0]]),
    .tile_y         (queue_tile_y[alloc_tile[1:0]]),
    .strip          (alloc_strip),
    .dvx_integer    (alloc_dvx),
    .dvy_integer    (alloc_dvy),
    .luma_x_limit   (luma_x_limit),
    .luma_y_limit   (luma_y_limit),
    .chroma_x_limit (chroma_x_limit),
    .chroma_y_limit (chroma_y_limit),
    .out_valid      (alloc_valid),
    .rotate         (alloc_rotate_unused),
    .left           (alloc_left_unused),
    .right          (alloc_right_unused),
    .column_low     (alloc_column_low),
    .column_high    (alloc_column_high),
    .bank_enable    (alloc_bank_enable_unused),
    .bank_high      (alloc_bank_high_unused),
    .row_top        (alloc_row_top_unused),
    .line_row_low   (alloc_line_row_low),
    .line_row_high  (alloc_line_row_high)
  );

  // luma strip job decode
  assign luma_strip = luma_strip_index;
  assign luma_cand = luma_cand_index;
  assign luma_slot = luma_tile[0];
  assign luma_picture = queue_picture[luma_tile[1:0]];
  assign luma_layer = queue_layer[luma_tile[1:0]];
  assign luma_fx = luma_vector[1:0];
  assign luma_fy = luma_vector[15:14];

  ivr_seq_job u_luma_job (
    .clk            (clk),
    .rst            (rst),
    .flush          (luma_next),
    .in_valid       (luma_tile != write_tile),
    .chroma         (1'b0),
    .tile_x         (luma_tile_x),
    .tile_y         (luma_tile_y),
    .strip          (luma_strip_index),
    .dvx_integer    (luma_vector[13:2]),
    .dvy_integer    (luma_vector[23:16]),
    .luma_x_limit   (luma_x_limit),
    .luma_y_limit   (luma_y_limit),
    .chroma_x_limit (chroma_x_limit),
    .chroma_y_limit (chroma_y_limit),
    .out_valid      (luma_valid),
    .rotate         (luma_rotate),
    .left           (luma_left),
    .right          (luma_right),
    .column_low     (luma_column_low),
    .column_high    (luma_column_high),
    .bank_enable    (luma_bank_enable),
    .bank_high      (luma_bank_high),
    .row_top        (luma_row_top),
    .line_row_low   (luma_line_row_low),
    .line_row_high  (luma_line_row_high)
  );

  // chroma strip job decode
  assign chroma_strip = chroma_strip_index;
  assign chroma_cand = chroma_cand_index;
  assign chroma_slot = chroma_tile[0];
  assign chroma_last = (chroma_strip_index == 3'd7) && chroma_end;
  assign chroma_picture = queue_picture[chroma_tile[1:0]];
  assign chroma_layer = queue_layer[chroma_tile[1:0]];
  assign chroma_fx = chroma_vector[2:0];
  assign chroma_fy = chroma_vector[16:14];

  // chroma windows rotate by x0 mod 32 and touch banks 0 and 1 only
  ivr_seq_job #(.BANKS(2), .ROTATE_BITS(5)) u_chroma_job (
    .clk            (clk),
    .rst            (rst),
    .flush          (chroma_next),
    .in_valid       (chroma_tile != write_tile),
    .chroma         (1'b1),
    .tile_x         (chroma_tile_x),
    .tile_y         (chroma_tile_y),
    .strip          (chroma_strip_index),
    .dvx_integer    (chroma_vector[13:2]),
    .dvy_integer    (chroma_vector[23:16]),
    .luma_x_limit   (luma_x_limit),
    .luma_y_limit   (luma_y_limit),
    .chroma_x_limit (chroma_x_limit),
    .chroma_y_limit (chroma_y_limit),
    .out_valid      (chroma_valid),
    .rotate         (chroma_rotate),
    .left           (chroma_left),
    .right          (chroma_right),
    .column_low     (chroma_column_low),
    .column_high    (chroma_column_high),
    .bank_enable    (chroma_bank_enable),
    .bank_high      (chroma_bank_high),
    .row_top        (chroma_row_top),
    .line_row_low   (chroma_line_row_low),
    .line_row_high  (chroma_line_row_high)
  );

endmodule
