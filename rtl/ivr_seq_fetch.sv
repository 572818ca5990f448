module ivr_seq_fetch (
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
  logic [17:0] luma_partial;
  logic [17:0] chroma_partial;

  always_comb begin
    case (line_step)
      2'd0: row_digit = line_row[8:6];
      2'd1: row_digit = line_row[5:3];
      default: row_digit = line_row[2:0];
    endcase
  end

  assign luma_partial = (row_digit[0] ? {2'b00, cfg_luma_stride} : 18'd0)
                      + (row_digit[1] ? {1'b0, cfg_luma_stride, 1'b0} : 18'd0)
                      + (row_digit[2] ? {cfg_luma_stride, 2'b00} : 18'd0);
  assign chroma_partial = (row_digit[0] ? {2'b00, cfg_chroma_stride} : 18'd0)
                        + (row_digit[1] ? {1'b0, cfg_chroma_stride, 1'b0} : 18'd0)
                        + (row_digit[2] ? {cfg_chroma_stride, 2'b00} : 18'd0);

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
    if (line_state == LINE_IDLE) begin
      line_slot <= pick_slot;
      line_column <= slot_column[6*pick_slot +: 6];
      line_row <= slot_line_row[9*pick_slot +: 9];
      line_step <= 2'd0;
      luma_product <= '0;
      chroma_product <= '0;
    end
    if (line_state == LINE_MULTIPLY) begin
      line_step <= line_step + 2'd1;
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
  logic [1:0]  entry_beat [16];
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

  // fill beats: two entries, the head writes when its banks are not read
  logic         beat_valid [2];
  logic [3:0]   beat_id [2];
  logic [127:0] beat_data [2];
  logic         beat_accept;
  logic         beat_drain;
  logic [1:0]   beat_count;
  logic [1:0]   beat_count_next;
  logic [4:0]   head_slot;
  logic [1:0]   head_plane;
  logic [2:0]   head_row;
  logic [1:0]   head_beat;
  logic [7:0]   head_luma_banks;
  logic [1:0]   head_chroma_banks;
  logic         head_last;
  logic         head_line_open;

  assign beat_accept = m_axi_rvalid && m_axi_rready;
  assign head_slot = entry_slot[beat_id[0]];
  assign head_plane = entry_plane[beat_id[0]];
  assign head_row = entry_row[beat_id[0]];
  assign head_beat = entry_beat[beat_id[0]];
  assign head_luma_banks = (head_plane == PLANE_LUMA) ? (8'b0000_0011 << {head_beat, 1'b0}) : 8'd0;
  assign head_chroma_banks = (head_plane == PLANE_LUMA) ? 2'b00 : (2'b01 << head_beat[0]);
  assign head_last = (head_plane == PLANE_LUMA) ? (head_beat == 2'd3) : head_beat[0];
  assign beat_drain = beat_valid[0] && !(|(head_luma_banks & luma_read)) && !(|(head_chroma_banks & chroma_read));
  assign beat_count = 2'(beat_valid[0]) + 2'(beat_valid[1]);
  assign beat_count_next = beat_count - 2'(beat_drain) + 2'(beat_accept);

  assign luma_write = beat_drain ? head_luma_banks : 8'd0;
  assign chroma_write = beat_drain ? head_chroma_banks : 2'd0;
  assign fill_addr = (head_plane == PLANE_LUMA) ? {head_slot, head_row} : {head_slot, head_plane == PLANE_CR, head_row[1:0]};
  assign fill_data = beat_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid[0] <= 1'b0;
      beat_valid[1] <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      beat_valid[0] <= beat_count_next != 2'd0;
      beat_valid[1] <= beat_count_next == 2'd2;
      m_axi_rready <= beat_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept && (beat_count - 2'(beat_drain) == 2'd0)) begin
      beat_id[0] <= m_axi_rid;
      beat_data[0] <= m_axi_rdata;
    end else if (beat_drain) begin
      beat_id[0] <= beat_id[1];
      beat_data[0] <= beat_data[1];
    end
    if (beat_accept) begin
      beat_id[1] <= m_axi_rid;
      beat_data[1] <= m_axi_rdata;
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
        end else if (beat_drain && head_last && (beat_id[0] == 4'(e))) begin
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
        entry_beat[e] <= 2'd0;
      end else if (beat_drain && (beat_id[0] == 4'(e))) begin
        entry_beat[e] <= entry_beat[e] + 2'd1;
      end
    end
  end

  // a line is complete when its last read ends and none of its reads remain
  always_comb begin
    head_line_open = issue_active && (issue_slot == head_slot);
    for (int e = 0; e < 16; e++) begin
      if (entry_busy[e] && (beat_id[0] != 4'(e)) && (entry_slot[e] == head_slot)) begin
        head_line_open = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= beat_drain && head_last && !head_line_open;
    end
  end

  always_ff @(posedge clk) begin
    fill_done_slot <= head_slot;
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
                 && (entry_busy == 16'd0) && !beat_valid[0] && !beat_accept;
    end
  end

endmodule
