module ivr_seq_fetch #(
  parameter int FILL_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_apply,
  input  logic [39:0]  cfg_luma_base,
  input  logic [39:0]  cfg_cb_base,
  input  logic [39:0]  cfg_cr_base,
  input  logic [15:0]  cfg_luma_stride,
  input  logic [15:0]  cfg_chroma_stride,
  input  logic [31:0]  slot_granted,
  input  logic [191:0] slot_column,
  input  logic [287:0] slot_line_row,
  output logic         pick_valid,
  output logic [4:0]   pick_slot,
  output logic         fill_done,
  output logic [4:0]   fill_done_slot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic [7:0]   luma_read,
  input  logic [1:0]   chroma_read,
  output logic [7:0]   luma_write,
  output logic [1:0]   chroma_write,
  output logic [7:0]   fill_addr,
  output logic [127:0] fill_data,
  output logic         axi_error,
  output logic         fetch_idle
);

  localparam logic [1:0] PLANE_LUMA = 2'd0;
  localparam logic [1:0] PLANE_CB = 2'd1;
  localparam logic [1:0] PLANE_CR = 2'd2;

  typedef enum logic [1:0] {
    LINE_IDLE,
    LINE_MULTIPLY,
    LINE_ADD,
    LINE_READY
  } line_state_t;

  // pick among granted lines, lowest slot first
  line_state_t line_state;
  logic [4:0]  line_slot;
  logic [5:0]  line_column;
  logic [8:0]  line_row;
  logic [1:0]  line_step;
  logic [24:0] luma_product;
  logic [24:0] chroma_product;
  logic [39:0] line_luma_addr;
  logic [39:0] line_cb_addr;
  logic [39:0] line_cr_addr;
  logic        line_take;

  always_comb begin
    pick_slot = '0;
    for (int s = 31; s >= 0; s--) begin
      if (slot_granted[s]) begin
        pick_slot = 5'(s);
      end
    end
  end

  assign pick_valid = (line_state == LINE_IDLE) && (|slot_granted);

  // row offsets, three multiplier bits a cycle
  logic [2:0]  row_digit;
  logic [18:0] luma_partial;
  logic [18:0] chroma_partial;

  always_comb begin
    case (line_step)
      2'd0: row_digit = line_row[8:6];
      2'd1: row_digit = line_row[5:3];
      default: row_digit = line_row[2:0];
    endcase
  end

  assign luma_partial = (row_digit[0] ? {3'b000, cfg_luma_stride} : 19'd0)
                      + (row_digit[1] ? {2'b00, cfg_luma_stride, 1'b0} : 19'd0)
                      + (row_digit[2] ? {1'b0, cfg_luma_stride, 2'b00} : 19'd0);
  assign chroma_partial = (row_digit[0] ? {3'b000, cfg_chroma_stride} : 19'd0)
                        + (row_digit[1] ? {2'b00, cfg_chroma_stride, 1'b0} : 19'd0)
                        + (row_digit[2] ? {1'b0, cfg_chroma_stride, 2'b00} : 19'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_state <= LINE_IDLE;
    end else begin
      case (line_state)
        LINE_IDLE: begin
          if (pick_valid) begin
            line_state <= LINE_MULTIPLY;
          end
        end
        LINE_MULTIPLY: begin
          if (line_step == 2'd2) begin
            line_state <= LINE_ADD;
          end
        end
        LINE_ADD: begin
          line_state <= LINE_READY;
        end
        default: begin
          if (line_take) begin
            line_state <= LINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (line_state == LINE_IDLE)) begin
      line_step <= 2'd0;
    end else if (line_state == LINE_MULTIPLY) begin
      line_step <= line_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_state == LINE_IDLE) begin
      line_slot <= pick_slot;
      line_column <= slot_column[6*pick_slot +: 6];
      line_row <= slot_line_row[9*pick_slot +: 9];
      luma_product <= '0;
      chroma_product <= '0;
    end
    if (line_state == LINE_MULTIPLY) begin
      luma_product <= {luma_product[21:0], 3'b000} + 25'(luma_partial);
      chroma_product <= {chroma_product[21:0], 3'b000} + 25'(chroma_partial);
    end
    if (line_state == LINE_ADD) begin
      line_luma_addr <= cfg_luma_base + {12'd0, luma_product, 3'b000} + {28'd0, line_column, 6'd0};
      line_cb_addr <= cfg_cb_base + {13'd0, chroma_product, 2'b00} + {29'd0, line_column, 5'd0};
      line_cr_addr <= cfg_cr_base + {13'd0, chroma_product, 2'b00} + {29'd0, line_column, 5'd0};
    end
  end

  // read tracker
  logic [15:0] entry_busy;
  logic [4:0]  entry_slot [16];
  logic [1:0]  entry_plane [16];
  logic [2:0]  entry_row [16];
  logic [1:0]  entry_bank [16];
  logic [1:0]  entry_written [16];
  logic [3:0]  free_entry;
  logic        entry_free;

  always_comb begin
    free_entry = '0;
    for (int e = 15; e >= 0; e--) begin
      if (!entry_busy[e]) begin
        free_entry = 4'(e);
      end
    end
  end

  assign entry_free = !(&entry_busy);

  // address issue, 16 reads a line
  logic        issue_active;
  logic [4:0]  issue_slot;
  logic [3:0]  issue_count;
  logic [39:0] issue_luma_addr;
  logic [39:0] issue_cb_addr;
  logic [39:0] issue_cr_addr;
  logic        issue_load;
  logic        issue_last;
  logic [1:0]  issue_plane;
  logic [2:0]  issue_row;

  // one address every other cycle keeps arready out of the issue logic, and is still
  // faster than the three R beats that each address brings on average
  assign issue_load = issue_active && entry_free && !m_axi_arvalid;
  assign issue_last = issue_load && (issue_count == 4'd15);
  assign line_take = (line_state == LINE_READY) && (!issue_active || issue_last);
  assign issue_plane = !issue_count[3] ? PLANE_LUMA : (!issue_count[2] ? PLANE_CB : PLANE_CR);
  assign issue_row = !issue_count[3] ? issue_count[2:0] : {1'b0, issue_count[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_count <= '0;
      m_axi_arvalid <= 1'b0;
    end else begin
      if (line_take) begin
        issue_active <= 1'b1;
        issue_count <= '0;
      end else if (issue_last) begin
        issue_active <= 1'b0;
      end else if (issue_load) begin
        issue_count <= issue_count + 4'd1;
      end
      if (issue_load) begin
        m_axi_arvalid <= 1'b1;
      end else if (m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_take) begin
      issue_slot <= line_slot;
      issue_luma_addr <= line_luma_addr;
      issue_cb_addr <= line_cb_addr;
      issue_cr_addr <= line_cr_addr;
    end else if (issue_load) begin
      case (issue_plane)
        PLANE_LUMA: issue_luma_addr <= issue_luma_addr + {24'd0, cfg_luma_stride};
        PLANE_CB: issue_cb_addr <= issue_cb_addr + {24'd0, cfg_chroma_stride};
        default: issue_cr_addr <= issue_cr_addr + {24'd0, cfg_chroma_stride};
      endcase
    end
    if (issue_load) begin
      m_axi_arid <= free_entry;
      case (issue_plane)
        PLANE_LUMA: m_axi_araddr <= issue_luma_addr;
        PLANE_CB: m_axi_araddr <= issue_cb_addr;
        default: m_axi_araddr <= issue_cr_addr;
      endcase
      m_axi_arlen <= (issue_plane == PLANE_LUMA) ? 8'd3 : 8'd1;
    end
  end

  // fill beats: the oldest beat of the queue whose banks are not read drains, else the
  // capture register's beat; a beat gets its place in its burst when it leaves the capture
  // register, so beats of one burst may be written in any order
  localparam int QUEUE = FILL_ENTRIES - 1;
  localparam int COUNT_BITS = $clog2(QUEUE + 1);

  logic         capture_valid;
  logic [3:0]   capture_id;
  logic [127:0] capture_data;
  logic         beat_accept;
  logic [4:0]   capture_slot;
  logic [1:0]   capture_plane;
  logic [2:0]   capture_row;
  logic [1:0]   capture_bank;
  logic [7:0]   capture_luma_banks;
  logic [1:0]   capture_chroma_banks;
  logic [7:0]   capture_addr;
  logic         capture_move;
  logic         capture_drain;
  logic         capture_leave;
  logic         queue_drain;

  logic                  queue_valid [QUEUE];
  logic [3:0]            queue_id [QUEUE];
  logic [4:0]            queue_slot [QUEUE];
  logic [7:0]            queue_luma_banks [QUEUE];
  logic [1:0]            queue_chroma_banks [QUEUE];
  logic [7:0]            queue_addr [QUEUE];
  logic [127:0]          queue_data [QUEUE];
  logic [COUNT_BITS-1:0] queue_count;
  logic [COUNT_BITS-1:0] queue_kept;
  logic                  beat_drain;
  logic [COUNT_BITS-1:0] drain_index;
  logic [3:0]            drain_id;
  logic [4:0]            drain_slot;
  logic                  written_valid;
  logic [3:0]            written_id;
  logic [4:0]            written_slot;
  logic                  written_last;
  logic                  written_line_open;

  function automatic int above(input int k);
    return (k + 1 < QUEUE) ? k + 1 : k;
  endfunction

  assign beat_accept = m_axi_rvalid && m_axi_rready;
  assign capture_slot = entry_slot[capture_id];
  assign capture_plane = entry_plane[capture_id];
  assign capture_row = entry_row[capture_id];
  assign capture_bank = entry_bank[capture_id];
  assign capture_luma_banks = (capture_plane == PLANE_LUMA) ? (8'b0000_0011 << {capture_bank, 1'b0}) : 8'd0;
  assign capture_chroma_banks = (capture_plane == PLANE_LUMA) ? 2'b00 : (2'b01 << capture_bank[0]);
  assign capture_addr = (capture_plane == PLANE_LUMA) ? {capture_slot, capture_row}
                      : {capture_slot, capture_plane == PLANE_CR, capture_row[1:0]};

  logic [7:0]   drain_luma_banks;
  logic [1:0]   drain_chroma_banks;
  logic [7:0]   drain_addr;
  logic [127:0] drain_data;

  always_comb begin
    beat_drain = 1'b0;
    drain_index = '0;
    drain_id = queue_id[0];
    drain_slot = queue_slot[0];
    drain_luma_banks = queue_luma_banks[0];
    drain_chroma_banks = queue_chroma_banks[0];
    drain_addr = queue_addr[0];
    drain_data = queue_data[0];
    for (int k = QUEUE - 1; k >= 0; k--) begin
      if (queue_valid[k] && !(|(queue_luma_banks[k] & luma_read)) && !(|(queue_chroma_banks[k] & chroma_read))) begin
        beat_drain = 1'b1;
        drain_index = COUNT_BITS'(k);
        drain_id = queue_id[k];
        drain_slot = queue_slot[k];
        drain_luma_banks = queue_luma_banks[k];
        drain_chroma_banks = queue_chroma_banks[k];
        drain_addr = queue_addr[k];
        drain_data = queue_data[k];
      end
    end
    capture_drain = !beat_drain && capture_valid && !(|(capture_luma_banks & luma_read))
                 && !(|(capture_chroma_banks & chroma_read));
    if (capture_drain) begin
      beat_drain = 1'b1;
      drain_id = capture_id;
      drain_slot = capture_slot;
      drain_luma_banks = capture_luma_banks;
      drain_chroma_banks = capture_chroma_banks;
      drain_addr = capture_addr;
      drain_data = capture_data;
    end
  end

  assign queue_drain = beat_drain && !capture_drain;
  assign queue_kept = queue_count - COUNT_BITS'(queue_drain);
  assign capture_move = capture_valid && !capture_drain && (queue_kept != COUNT_BITS'(QUEUE));
  assign capture_leave = capture_move || capture_drain;
  // the tracker counts a written beat in the cycle after its write, which keeps the tracker
  // out of the bank conflict path; one beat is counted a cycle, in write order
  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= beat_drain;
    end
  end

  always_ff @(posedge clk) begin
    written_id <= drain_id;
    written_slot <= drain_slot;
  end

  assign written_last = (entry_plane[written_id] == PLANE_LUMA) ? (entry_written[written_id] == 2'd3)
                      : entry_written[written_id][0];

  assign luma_write = beat_drain ? drain_luma_banks : 8'd0;
  assign chroma_write = beat_drain ? drain_chroma_banks : 2'd0;
  assign fill_addr = drain_addr;
  assign fill_data = drain_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      queue_count <= '0;
      m_axi_rready <= 1'b0;
      for (int k = 0; k < QUEUE; k++) begin
        queue_valid[k] <= 1'b0;
      end
    end else begin
      capture_valid <= beat_accept || (capture_valid && !capture_leave);
      queue_count <= queue_kept + COUNT_BITS'(capture_move);
      for (int k = 0; k < QUEUE; k++) begin
        queue_valid[k] <= COUNT_BITS'(k) < queue_kept + COUNT_BITS'(capture_move);
      end
      m_axi_rready <= !(beat_accept || (capture_valid && !capture_leave)) || (queue_kept + COUNT_BITS'(capture_move) != COUNT_BITS'(QUEUE));
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      capture_id <= m_axi_rid;
      capture_data <= m_axi_rdata;
    end
    for (int k = 0; k < QUEUE; k++) begin
      if (capture_move && (COUNT_BITS'(k) == queue_kept)) begin
        queue_id[k] <= capture_id;
        queue_slot[k] <= capture_slot;
        queue_luma_banks[k] <= capture_luma_banks;
        queue_chroma_banks[k] <= capture_chroma_banks;
        queue_addr[k] <= capture_addr;
        queue_data[k] <= capture_data;
      end else if (queue_drain && (COUNT_BITS'(k) >= drain_index)) begin
        queue_id[k] <= queue_id[above(k)];
        queue_slot[k] <= queue_slot[above(k)];
        queue_luma_banks[k] <= queue_luma_banks[above(k)];
        queue_chroma_banks[k] <= queue_chroma_banks[above(k)];
        queue_addr[k] <= queue_addr[above(k)];
        queue_data[k] <= queue_data[above(k)];
      end
    end
  end

  // tracker updates
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (issue_load && (free_entry == 4'(e))) begin
          entry_busy[e] <= 1'b1;
        end else if (written_valid && written_last && (written_id == 4'(e))) begin
          entry_busy[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (issue_load && (free_entry == 4'(e))) begin
        entry_slot[e] <= issue_slot;
        entry_plane[e] <= issue_plane;
        entry_row[e] <= issue_row;
      end
    end
  end

  // A read's first beat goes to the bank of its row's skew (pair r mod 4 of luma row r, chroma bank
  // r mod 2), so that the beats of one line column do not all wait on the banks that a strip holds.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (rst) begin
        entry_bank[e] <= 2'd0;
        entry_written[e] <= 2'd0;
      end else if (issue_load && (free_entry == 4'(e))) begin
        entry_bank[e] <= issue_row[1:0];
        entry_written[e] <= 2'd0;
      end else begin
        if (capture_leave && (capture_id == 4'(e))) begin
          entry_bank[e] <= entry_bank[e] + 2'd1;
        end
        if (written_valid && (written_id == 4'(e))) begin
          entry_written[e] <= entry_written[e] + 2'd1;
        end
      end
    end
  end

  // a line is complete when its last read ends and none of its reads remain
  always_comb begin
    written_line_open = issue_active && (issue_slot == written_slot);
    for (int e = 0; e < 16; e++) begin
      if (entry_busy[e] && (written_id != 4'(e)) && (entry_slot[e] == written_slot)) begin
        written_line_open = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= written_valid && written_last && !written_line_open;
    end
  end

  always_ff @(posedge clk) begin
    fill_done_slot <= written_slot;
  end

  // sticky read error
  always_ff @(posedge clk) begin
    if (rst || cfg_apply) begin
      axi_error <= 1'b0;
    end else if (beat_accept && (m_axi_rresp != 2'b00)) begin
      axi_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_idle <= 1'b1;
    end else begin
      fetch_idle <= (line_state == LINE_IDLE) && !pick_valid && !issue_active && !line_take && !m_axi_arvalid
                 && (entry_busy == 16'd0) && !capture_valid && (queue_count == '0) && !beat_accept && !written_valid;
    end
  end

endmodule
