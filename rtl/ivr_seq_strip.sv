module ivr_seq_strip #(
  parameter bit CHROMA = 1'b0,
  parameter int BANKS = CHROMA ? 2 : 8,
  parameter int ROW_BITS = CHROMA ? 5 : 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [11:0]  y_limit,
  // job from the command queue
  input  logic         job_valid,
  input  logic [9:0]   job,
  input  logic [9:0]   alloc_job,
  input  logic         job_cr,
  input  logic         job_slot,
  input  logic [1:0]   job_picture,
  input  logic [1:0]   job_layer,
  input  logic [5:0]   job_column_low,
  input  logic [5:0]   job_column_high,
  input  logic [BANKS-1:0] job_bank_enable,
  input  logic [BANKS-1:0] job_bank_high,
  input  logic [14:0]  job_row_top,
  input  logic [8:0]   job_line_row_low,
  input  logic [8:0]   job_line_row_high,
  output logic         job_next,
  // line tags
  input  logic [31:0]  slot_valid,
  input  logic [191:0] slot_column,
  input  logic [287:0] slot_line_row,
  input  logic [63:0]  slot_picture,
  input  logic [63:0]  slot_layer,
  // row issue
  input  logic [1:0]   cur_ready,
  input  logic         out_allowed,
  output logic         request,
  output logic         request_out,
  output logic         request_last_out,
  output logic [ROW_BITS-1:0] request_row,
  output logic [1:0]   request_skew,
  output logic [BANKS-1:0] bank_read,
  output logic [8*BANKS-1:0] bank_addr,
  output logic         engine_idle
);

  localparam int MARGIN_ROWS = CHROMA ? 3 : 7;
  localparam int WINDOW_ROWS = CHROMA ? 35 : 71;
  localparam int LINE_ROW_BITS = CHROMA ? 2 : 3;
  localparam int SKEW_STEP = CHROMA ? 1 : 2;

  typedef enum logic [1:0] {
    STRIP_IDLE,
    STRIP_LOOKUP,
    STRIP_START,
    STRIP_RUN
  } strip_state_t;

  strip_state_t state;
  logic [8:0]   lookup_line_row;
  logic [1:0]   lookup_picture;
  logic [1:0]   lookup_layer;
  logic [3:0]   lookup_index;
  logic [4:0]   table_low [10];
  logic [4:0]   table_high [10];
  logic [6:0]   row_count;
  logic [14:0]  next_y;
  logic [4:0]   row_slot_low;
  logic [4:0]   row_slot_high;
  logic [LINE_ROW_BITS-1:0] row_in_line;
  logic [BANKS-1:0] row_bank_enable;
  logic [BANKS-1:0] row_bank_high;

  // row r of a line keeps its first bank group in bank SKEW_STEP * r, modulo the bank count
  function automatic logic [BANKS-1:0] skew_banks(input logic [BANKS-1:0] mask, input logic [1:0] row);
    logic [2*BANKS-1:0] doubled;
    doubled = {mask, mask} << ((SKEW_STEP * int'(row)) % BANKS);
    return doubled[2*BANKS-1 -: BANKS];
  endfunction

  function automatic logic job_older(input logic [9:0] first, input logic [9:0] second);
    logic [9:0] distance;
    distance = second - first;
    return (distance != 10'd0) && !distance[9];
  endfunction

  // tag lookup of the job's lines, both columns of one line row a cycle
  logic [31:0] match_low;
  logic [31:0] match_high;
  logic [4:0]  found_low;
  logic [4:0]  found_high;
  logic        found;

  always_comb begin
    found_low = '0;
    found_high = '0;
    for (int s = 0; s < 32; s++) begin
      match_low[s] = slot_valid[s] && (slot_line_row[9*s +: 9] == lookup_line_row)
                  && (slot_picture[2*s +: 2] == lookup_picture) && (slot_layer[2*s +: 2] == lookup_layer)
                  && (slot_column[6*s +: 6] == job_column_low);
      match_high[s] = slot_valid[s] && (slot_line_row[9*s +: 9] == lookup_line_row)
                   && (slot_picture[2*s +: 2] == lookup_picture) && (slot_layer[2*s +: 2] == lookup_layer)
                   && (slot_column[6*s +: 6] == job_column_high);
      if (match_low[s]) begin
        found_low = found_low | 5'(s);
      end
      if (match_high[s]) begin
        found_high = found_high | 5'(s);
      end
    end
  end

  assign found = (|match_low) && (|match_high);

  // line of a window row, clamped to the picture
  logic [11:0] clamped_y;
  logic [8:0]  line_of_row;
  logic [3:0]  line_index;

  always_comb begin
    if (next_y[14]) begin
      clamped_y = 12'd0;
    end else if (next_y[13:0] > {2'b00, y_limit}) begin
      clamped_y = y_limit;
    end else begin
      clamped_y = next_y[11:0];
    end
  end

  assign line_of_row = CHROMA ? clamped_y[10:2] : clamped_y[11:3];
  assign line_index = 4'(line_of_row - job_line_row_low);

  logic [4:0] line_slot_low;
  logic [4:0] line_slot_high;

  always_comb begin
    line_slot_low = '0;
    line_slot_high = '0;
    for (int k = 0; k < 10; k++) begin
      if (line_index == 4'(k)) begin
        line_slot_low = table_low[k];
        line_slot_high = table_high[k];
      end
    end
  end

  // row issue
  logic margin_row;
  logic last_row;

  assign request = (state == STRIP_RUN) && (margin_row || out_allowed);
  assign request_out = !margin_row;
  assign request_last_out = last_row;
  assign request_row = ROW_BITS'(row_count - 7'(MARGIN_ROWS));
  assign request_skew = CHROMA ? {1'b0, row_in_line[0]} : row_in_line[1:0];
  assign job_next = request && last_row;
  assign engine_idle = state == STRIP_IDLE;

  always_comb begin
    for (int g = 0; g < BANKS; g++) begin
      bank_read[g] = request && row_bank_enable[g];
      if (CHROMA) begin
        bank_addr[8*g +: 8] = {row_bank_high[g] ? row_slot_high : row_slot_low, job_cr, 2'(row_in_line)};
      end else begin
        bank_addr[8*g +: 8] = {row_bank_high[g] ? row_slot_high : row_slot_low, 3'(row_in_line)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STRIP_IDLE;
    end else begin
      case (state)
        STRIP_IDLE: begin
          if (job_valid && job_older(job, alloc_job)) begin
            state <= STRIP_LOOKUP;
          end
        end
        STRIP_LOOKUP: begin
          if (found && (lookup_line_row == job_line_row_high)) begin
            state <= STRIP_START;
          end
        end
        STRIP_START: begin
          if (cur_ready[job_slot]) begin
            state <= STRIP_RUN;
          end
        end
        default: begin
          if (job_next) begin
            state <= STRIP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_index <= 4'd0;
      row_count <= 7'd0;
      margin_row <= 1'b1;
      last_row <= 1'b0;
    end else begin
      if (state == STRIP_IDLE) begin
        lookup_index <= 4'd0;
      end else if ((state == STRIP_LOOKUP) && found) begin
        lookup_index <= lookup_index + 4'd1;
      end
      if (state == STRIP_LOOKUP) begin
        row_count <= 7'd0;
        margin_row <= 1'b1;
        last_row <= 1'b0;
      end else if (request) begin
        row_count <= row_count + 7'd1;
        margin_row <= row_count < 7'(MARGIN_ROWS - 1);
        last_row <= row_count == 7'(WINDOW_ROWS - 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STRIP_IDLE) begin
      lookup_line_row <= job_line_row_low;
      lookup_picture <= job_picture;
      lookup_layer <= job_layer;
    end else if ((state == STRIP_LOOKUP) && found) begin
      table_low[lookup_index] <= found_low;
      table_high[lookup_index] <= found_high;
      lookup_line_row <= lookup_line_row + 9'd1;
    end
    if (state == STRIP_LOOKUP) begin
      next_y <= job_row_top;
    end
    if (((state == STRIP_START) && cur_ready[job_slot]) || request) begin
      row_slot_low <= line_slot_low;
      row_slot_high <= line_slot_high;
      row_in_line <= clamped_y[LINE_ROW_BITS-1:0];
      // The masks are turned for the row here, a cycle early, so that nothing is added in front of
      // the bank address flops.
      row_bank_enable <= skew_banks(job_bank_enable, clamped_y[1:0]);
      row_bank_high <= skew_banks(job_bank_high, clamped_y[1:0]);
      next_y <= next_y + 15'd1;
    end
  end

endmodule
