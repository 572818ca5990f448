// run state
int failures = 0;
string failure_notes [$];
longint edge_count = 0;

function automatic void fail(string text);
  failures++;
  $display("%s: ERROR %0.3f ns: %s", TEST_NAME, $realtime, text);
endfunction

always @(posedge core_clk) edge_count <= edge_count + 1;

// command source, in order, one command offered at a time
ivr_tb_tile offer_queue [$];
int accepted = 0;

always @(posedge core_clk) begin
  if (core_rst_n) begin
    if (cmd_valid && cmd_ready === 1'b1) begin
      if (offer_queue.size() == 0) begin
        fail("a command accepted that was not offered");
      end else begin
        void'(offer_queue.pop_front());
        accepted++;
      end
    end
    if (offer_queue.size() != 0) begin
      source_cmd_valid <= 1'b1;
      source_cmd_data <= offer_queue[0].command_word();
    end else begin
      source_cmd_valid <= 1'b0;
      source_cmd_data <= {4{$urandom}};
    end
  end
end

// current-view source, tile after tile in command order
ivr_tb_tile stream_tiles [$];
int stream_beat = 0;

always @(posedge core_clk) begin
  if (!core_rst_n) begin
    source_cur_tvalid <= 1'b0;
  end else begin
    if (cur_tvalid && cur_tready === 1'b1) begin
      stream_beat++;
      if (stream_beat == STREAM_BEATS) begin
        stream_beat = 0;
        void'(stream_tiles.pop_front());
      end
    end
    if (!cur_tvalid || cur_tready === 1'b1) begin
      if (stream_tiles.size() != 0) begin
        source_cur_tvalid <= 1'b1;
        source_cur_tdata <= stream_tiles[0].stream_word(stream_beat);
        source_cur_tlast <= stream_beat == STREAM_BEATS - 1;
      end else begin
        source_cur_tvalid <= 1'b0;
        source_cur_tdata <= {4{$urandom}};
        source_cur_tlast <= 1'b0;
      end
    end
  end
end

// residual sink and scoreboard, in command order
class tile_result;
  ivr_tb_tile tile;
  int beats;
  int misses;
  string first_miss;
  bit done;
  longint first_cycle;
  longint last_cycle;
endclass

tile_result running [$];

function automatic string beat_text(beat_t beat);
  return $sformatf("%h/%h/%b", beat.data, beat.user, beat.last);
endfunction

function automatic void check_beat();
  tile_result result;
  beat_t seen;
  beat_t expected;
  if (running.size() == 0) begin
    fail($sformatf("residual beat %h with no tile running", res_tuser));
    return;
  end
  result = running[0];
  seen.data = res_tdata;
  seen.user = res_tuser;
  seen.last = res_tlast;
  expected = result.tile.beats[result.beats];
  if (result.beats == 0) result.first_cycle = edge_count;
  if (seen !== expected) begin
    if (result.misses == 0) begin
      result.first_miss = $sformatf("beat %0d is %s, %s expected", result.beats, beat_text(seen),
                                    beat_text(expected));
    end
    result.misses++;
  end
  result.beats++;
  if (result.beats == result.tile.beats.size()) begin
    result.last_cycle = edge_count;
    result.done = 1'b1;
    void'(running.pop_front());
  end
endfunction

always @(posedge core_clk) begin
  if (!core_rst_n) begin
    source_res_tready <= 1'b0;
  end else begin
    if (res_tvalid === 1'b1 && res_tready) check_beat();
    source_res_tready <= 1'b1;
  end
end
