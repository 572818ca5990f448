module commit_window_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ivr_tb_pkg::*;

  `include "directed_registers.svh"

  localparam real APB_PERIOD_NS = 5.0;
  localparam real INPUT_DELAY_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam longint TILE_LIMIT_CYCLES = 30000;
  localparam int CONFIG_LIMIT_READS = 400;

  // The copy takes well over this many cycles (two crossings of the request and the answer), so
  // a run of low cmd_ready this long after a COMMIT is the configuration handshake.
  localparam int HANDSHAKE_LOW_CYCLES = 8;

  // the two sets lie in regions of the address space far apart
  localparam logic [39:0] REGION_BASE [2] = '{40'h10_0000_0000, 40'ha0_0000_0000};

  // clocks
  real core_period_ns = 0.8;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // At 0.8 ns every APB edge falls at least 0.1 ns away from a core edge.
  initial begin
    #0.2;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  `include "directed_pins.svh"

  // one tile and what it must give under the old set and under the new one
  class tile_check;
    ivr_tb_tile view_old;
    ivr_tb_tile view_new;
    bit accepted;
    bit done;
    longint accept_edge;
    int beats;
    int total_beats;
    int misses_old;
    int misses_new;
    string first_miss_old;
    string first_miss_new;
    int reads_old;
    int reads_new;
    int reads_other;
    string first_read_old;
    string first_read_new;
    string stray_read;
  endclass

  // run state
  int failures = 0;
  string failure_notes [$];
  longint edge_count = 0;
  bit checking = 1'b0;

  function automatic void fail(string text);
    failures++;
    $display("commit_window: ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  always @(posedge core_clk) edge_count <= edge_count + 1;

  // command source, raised by the main process and dropped at the acceptance
  tile_check offered;

  always @(posedge core_clk) begin
    if (core_rst_n && cmd_valid && cmd_ready === 1'b1) begin
      if (offered == null || offered.accepted) begin
        fail("a command accepted that was not offered");
      end else begin
        offered.accepted = 1'b1;
        offered.accept_edge = edge_count;
      end
      source_cmd_valid <= 1'b0;
      source_cmd_data <= {4{$urandom}};
    end
  end

  task automatic offer(tile_check check);
    offered = check;
    source_cmd_valid <= 1'b1;
    source_cmd_data <= check.view_old.command_word();
  endtask

  // cmd_ready at every core edge from the start of a COMMIT write
  longint ready_edges [$];
  bit ready_levels [$];
  bit ready_logging = 1'b0;

  always @(posedge core_clk) begin
    if (ready_logging) begin
      ready_edges.push_back(edge_count);
      ready_levels.push_back(cmd_ready === 1'b1);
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
  tile_check running [$];

  function automatic string beat_text(beat_t beat);
    return $sformatf("%h/%h/%b", beat.data, beat.user, beat.last);
  endfunction

  function automatic void check_beat();
    tile_check check;
    beat_t seen;
    beat_t expected;
    if (running.size() == 0 || !running[0].accepted) begin
      fail($sformatf("residual beat %h with no tile accepted", res_tuser));
      return;
    end
    check = running[0];
    seen.data = res_tdata;
    seen.user = res_tuser;
    seen.last = res_tlast;
    expected = check.view_old.beats[check.beats];
    if (seen !== expected) begin
      if (check.misses_old == 0) begin
        check.first_miss_old = $sformatf("beat %0d is %s, %s expected", check.beats,
                                         beat_text(seen), beat_text(expected));
      end
      check.misses_old++;
    end
    if (check.view_new != null) begin
      expected = check.view_new.beats[check.beats];
      if (seen !== expected) begin
        if (check.misses_new == 0) begin
          check.first_miss_new = $sformatf("beat %0d is %s, %s expected", check.beats,
                                           beat_text(seen), beat_text(expected));
        end
        check.misses_new++;
      end
    end
    check.beats++;
    if (check.beats == check.total_beats) begin
      check.done = 1'b1;
      void'(running.pop_front());
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      source_res_tready <= 1'b0;
    end else begin
      if (checking && res_tvalid === 1'b1 && res_tready) check_beat();
      source_res_tready <= 1'b1;
    end
  end

  // Every read goes to the tile that owns the read channel, the traffic in front of a COMMIT or
  // the tile offered across it, and is sorted by the set whose planes it lies in.
  ivr_tb_config set_old;
  ivr_tb_config set_new;
  tile_check read_owner;
  int reads_outstanding = 0;

  function automatic bit needed_read(ivr_tb_config cfg, ivr_tb_tile tile);
    int plane;
    int row;
    int column;
    cfg.decode(m_axi_araddr, int'(m_axi_arlen), plane, row, column);
    if (plane < 0) return 1'b0;
    return tile.needed.exists(ivr_tb_model::line_key(column, plane == 0 ? row / 8 : row / 4));
  endfunction

  function automatic void sort_read();
    bit in_old;
    bit in_new;
    string text;
    text = $sformatf("AR %h len %0d", m_axi_araddr, m_axi_arlen);
    if (read_owner == null) begin
      fail($sformatf("%s with no tile in flight", text));
      return;
    end
    in_old = needed_read(set_old, read_owner.view_old);
    in_new = read_owner.view_new != null && needed_read(set_new, read_owner.view_new);
    if (in_old) begin
      if (read_owner.reads_old == 0) read_owner.first_read_old = text;
      read_owner.reads_old++;
    end else if (in_new) begin
      if (read_owner.reads_new == 0) read_owner.first_read_new = text;
      read_owner.reads_new++;
    end else begin
      if (read_owner.reads_other == 0) read_owner.stray_read = text;
      read_owner.reads_other++;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reads_outstanding = 0;
    end else if (checking) begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        sort_read();
        reads_outstanding++;
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1 && m_axi_rlast) reads_outstanding--;
    end
  end

  `include "directed_apb.svh"

  // configuration
  function automatic ivr_tb_config make_set(int region);
    ivr_tb_config cfg;
    int width;
    int height;
    width = $urandom_range(0, 1) != 0 ? 320 : 256;
    height = $urandom_range(0, 1) != 0 ? 256 : 192;
    cfg = new(width, height);
    cfg.luma_base = REGION_BASE[region] + {16'h0, 18'($urandom), 6'h0};
    cfg.cb_base = cfg.luma_base + 40'(cfg.luma_stride) * 40'(height) + 40'(64 * $urandom_range(0, 8));
    cfg.cr_base = cfg.cb_base + 40'(cfg.chroma_stride) * 40'(height / 2) + 40'(32 * $urandom_range(0, 8));
    return cfg;
  endfunction

  task automatic program_set(ivr_tb_config cfg);
    apb_write(PIC_SIZE_ADDRESS, {3'b0, 13'(cfg.height), 3'b0, 13'(cfg.width)});
    apb_write(LUMA_BASE_LO_ADDRESS, cfg.luma_base[31:0]);
    apb_write(LUMA_BASE_HI_ADDRESS, {24'h0, cfg.luma_base[39:32]});
    apb_write(CB_BASE_LO_ADDRESS, cfg.cb_base[31:0]);
    apb_write(CB_BASE_HI_ADDRESS, {24'h0, cfg.cb_base[39:32]});
    apb_write(CR_BASE_LO_ADDRESS, cfg.cr_base[31:0]);
    apb_write(CR_BASE_HI_ADDRESS, {24'h0, cfg.cr_base[39:32]});
    apb_write(STRIDE_ADDRESS, {16'(cfg.chroma_stride), 16'(cfg.luma_stride)});
  endtask

  task automatic wait_config(string when);
    logic [31:0] status;
    for (int reads = 0; reads < CONFIG_LIMIT_READS; reads++) begin
      apb_read(STATUS_ADDRESS, status);
      if (status[CONFIG_VALID] === 1'b1 && status[COMMIT_PENDING] === 1'b0) return;
    end
    fail($sformatf("the core takes no configuration %s, STATUS %h", when, status));
  endtask

  // tiles
  int next_uid = 1;

  function automatic ivr_tb_tile make_tile(int tile_x, int tile_y);
    ivr_tb_tile tile;
    tile = new(next_uid);
    next_uid++;
    tile.tile_x = tile_x;
    tile.tile_y = tile_y;
    tile.count = $urandom_range(1, 2);
    for (int c = 0; c < 4; c++) begin
      tile.dvx[c] = int'($urandom_range(0, 128)) - 64;
      tile.dvy[c] = int'($urandom_range(0, 64)) - 32;
    end
    return tile;
  endfunction

  // the same command and current view, predicted from the other set
  function automatic ivr_tb_tile same_tile(ivr_tb_tile original);
    ivr_tb_tile tile;
    tile = new(original.uid);
    tile.tile_x = original.tile_x;
    tile.tile_y = original.tile_y;
    tile.count = original.count;
    tile.reserved = original.reserved;
    for (int c = 0; c < 4; c++) begin
      tile.dvx[c] = original.dvx[c];
      tile.dvy[c] = original.dvy[c];
    end
    return tile;
  endfunction

  function automatic tile_check make_check(ivr_tb_tile tile, bit probe);
    tile_check check;
    check = new();
    check.view_old = tile;
    ivr_tb_model::expect_tile(check.view_old, set_old);
    if (probe) begin
      check.view_new = same_tile(tile);
      ivr_tb_model::expect_tile(check.view_new, set_new);
    end
    check.total_beats = tile.beats.size();
    return check;
  endfunction

  task automatic wait_reads_drained();
    int quiet;
    longint start;
    quiet = 0;
    start = edge_count;
    while (quiet < 16) begin
      @(posedge core_clk);
      quiet = (reads_outstanding == 0 && m_axi_arvalid !== 1'b1) ? quiet + 1 : 0;
      if (edge_count - start > TILE_LIMIT_CYCLES) begin
        fail($sformatf("%0d reads still outstanding after %0d cycles", reads_outstanding,
                       TILE_LIMIT_CYCLES));
        return;
      end
    end
  endtask

  // waits for a flag of the tile, and gives up after the limit
  task automatic wait_tile(tile_check check, bit for_done, string what, output bit timed_out);
    longint start;
    start = edge_count;
    timed_out = 1'b0;
    while (for_done ? !check.done : !check.accepted) begin
      @(posedge core_clk);
      if (edge_count - start > TILE_LIMIT_CYCLES) begin
        fail($sformatf("%s after %0d cycles (tile %0d, %0d of %0d beats)", what,
                       TILE_LIMIT_CYCLES, check.view_old.uid, check.beats, check.total_beats));
        timed_out = 1'b1;
        return;
      end
    end
  endtask

  // The SoC resets the partners of the core interfaces with the block, and the core takes the
  // committed set again after the release.
  task automatic reset_core();
    checking = 1'b0;
    ready_logging = 1'b0;
    core_rst_n = 1'b0;
    source_cmd_valid <= 1'b0;
    offered = null;
    running.delete();
    stream_tiles.delete();
    stream_beat = 0;
    read_owner = null;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    wait_config("after a core reset");
    checking = 1'b1;
  endtask

  // Traffic on the old set runs to its end, so that the core is idle at the COMMIT. The current
  // view of the next tile follows at once and is buffered by then, because the stream's own
  // writes would keep the core busy through the COMMIT.
  task automatic run_traffic(ivr_tb_tile next_tile, output bit broken);
    tile_check check;
    bit timed_out;
    check = make_check(make_tile(0, 0), 1'b0);
    read_owner = check;
    running.push_back(check);
    stream_tiles.push_back(check.view_old);
    stream_tiles.push_back(next_tile);
    @(posedge core_clk);
    offer(check);
    wait_tile(check, 1'b0, "traffic command not accepted", timed_out);
    if (!timed_out) wait_tile(check, 1'b1, "traffic tile unfinished", timed_out);
    broken = timed_out;
    if (check.misses_old != 0) begin
      fail($sformatf("traffic tile %0d: %0d beats differ from the reference, first %s",
                     check.view_old.uid, check.misses_old, check.first_miss_old));
      broken = 1'b1;
    end
    if (check.reads_other != 0) begin
      fail($sformatf("traffic tile %0d: %0d reads outside its set, first %s", check.view_old.uid,
                     check.reads_other, check.stray_read));
      broken = 1'b1;
    end
    if (!broken) wait_reads_drained();
  endtask

  // one COMMIT, with a command first sampled at the given core edge after the COMMIT's APB edge
  int commits = 0;
  int last_edge_hits = 0;
  int region_old = 0;

  task automatic run_offset(int offset);
    tile_check probe;
    realtime commit_time;
    logic [31:0] unused;
    bit broken;
    bit timed_out;
    int low_start;
    int low_run;
    longint last_ready;
    longint ready_again;
    string accepted_when;
    string ran_on;
    bit expect_old;
    bit ran_old;
    bit ran_new;
    int failures_before;

    failures_before = failures;
    set_new = make_set(1 - region_old);
    probe = make_check(make_tile(2, 2), 1'b1);
    fork
      program_set(set_new);
      run_traffic(probe.view_old, broken);
    join
    if (broken) begin
      failure_notes.push_back($sformatf("traffic error before offset %0d", offset));
      reset_core();
      return;
    end
    while (stream_tiles.size() != 0) @(posedge core_clk);
    repeat ($urandom_range(20, 60)) @(posedge core_clk);
    read_owner = probe;
    running.push_back(probe);

    // the COMMIT's setup phase starts at this APB edge, and the write takes place two edges later
    ready_edges.delete();
    ready_levels.delete();
    @(posedge apb_clk);
    ready_logging = 1'b1;
    commit_time = $realtime + 2 * APB_PERIOD_NS;
    fork
      apb_access(1'b1, COMMIT_ADDRESS, $urandom, unused);
      begin
        do @(posedge core_clk); while ($realtime <= commit_time + (offset - 2) * core_period_ns);
        offer(probe);
      end
    join
    commits++;

    wait_tile(probe, 1'b0, $sformatf("offset %0d: command not accepted", offset), timed_out);
    if (!timed_out) wait_tile(probe, 1'b1, $sformatf("offset %0d: tile unfinished", offset), timed_out);
    if (!timed_out) wait_config("after the COMMIT");
    if (failures == failures_before) begin
      repeat (TILE_LIMIT_CYCLES) begin
        @(posedge core_clk);
        if (cmd_ready === 1'b1) break;
      end
      repeat (2) @(posedge core_clk);
    end
    ready_logging = 1'b0;

    // the run of low cmd_ready that holds the copy
    low_start = -1;
    low_run = 0;
    ready_again = -1;
    foreach (ready_levels[i]) begin
      if (!ready_levels[i]) begin
        low_run++;
        if (low_run == HANDSHAKE_LOW_CYCLES && low_start < 0) low_start = i - HANDSHAKE_LOW_CYCLES + 1;
      end else begin
        if (low_start >= 0 && ready_again < 0) ready_again = ready_edges[i];
        low_run = 0;
      end
    end
    last_ready = low_start > 0 ? ready_edges[low_start - 1] : -1;

    expect_old = 1'b1;
    if (!probe.accepted) begin
      accepted_when = "never accepted";
    end else if (low_start < 0) begin
      accepted_when = "accepted, no low cmd_ready seen for the copy";
      if (!timed_out) fail($sformatf("offset %0d: cmd_ready never low for %0d cycles after the COMMIT",
                                     offset, HANDSHAKE_LOW_CYCLES));
    end else if (probe.accept_edge <= last_ready) begin
      if (probe.accept_edge == last_ready) begin
        accepted_when = "accepted at the last edge with cmd_ready high";
        last_edge_hits++;
      end else begin
        accepted_when = $sformatf("accepted %0d edges before cmd_ready fell",
                                  last_ready - probe.accept_edge + 1);
      end
    end else if (ready_again >= 0 && probe.accept_edge >= ready_again) begin
      accepted_when = "accepted after the copy";
      expect_old = 1'b0;
    end else begin
      accepted_when = "accepted while cmd_ready was low";
      fail($sformatf("offset %0d: command accepted while cmd_ready was low", offset));
    end

    // each tile must run on one set, the old one if it was taken before cmd_ready fell
    ran_old = probe.done && probe.misses_old == 0 && probe.reads_new == 0;
    ran_new = probe.done && probe.misses_new == 0 && probe.reads_old == 0;
    if (ran_old) ran_on = "ran on the old set";
    else if (ran_new) ran_on = "ran on the new set";
    else if (probe.done) ran_on = "ran on neither set alone";
    else ran_on = "did not finish";
    $display("commit_window: offset %3d: tile %0d %s, %s (%0d reads of the old set, %0d of the new)",
             offset, probe.view_old.uid, accepted_when, ran_on, probe.reads_old, probe.reads_new);

    if (probe.reads_other != 0) begin
      fail($sformatf("offset %0d: %0d reads in neither set, first %s", offset, probe.reads_other,
                     probe.stray_read));
    end
    if (probe.reads_old != 0 && probe.reads_new != 0) begin
      fail($sformatf("offset %0d: mixed configuration, tile %0d read both sets (first old %s, first new %s)",
                     offset, probe.view_old.uid, probe.first_read_old, probe.first_read_new));
      failure_notes.push_back($sformatf("mixed configuration at offset %0d", offset));
    end else if (probe.done && !ran_old && !ran_new) begin
      fail($sformatf("offset %0d: mixed configuration, tile %0d matches neither set (old: %0d beats differ, first %s; new: %0d differ, first %s)",
                     offset, probe.view_old.uid, probe.misses_old, probe.first_miss_old,
                     probe.misses_new, probe.first_miss_new));
      failure_notes.push_back($sformatf("mixed configuration at offset %0d", offset));
    end else if (ran_new && expect_old) begin
      fail($sformatf("offset %0d: tile %0d ran on the new set though it was accepted before cmd_ready fell",
                     offset, probe.view_old.uid));
      failure_notes.push_back($sformatf("new set for an early command at offset %0d", offset));
    end else if (ran_old && !expect_old) begin
      fail($sformatf("offset %0d: tile %0d ran on the old set though it was accepted after the copy",
                     offset, probe.view_old.uid));
      failure_notes.push_back($sformatf("old set for a late command at offset %0d", offset));
    end else if (failures != failures_before) begin
      failure_notes.push_back($sformatf("error at offset %0d", offset));
    end

    // a failed COMMIT leaves the core in an unknown state, so the sweep goes on after a core reset
    if (failures != failures_before) begin
      reset_core();
    end else begin
      wait_reads_drained();
    end
    set_old = set_new;
    region_old = 1 - region_old;
  endtask

  // run
  initial begin
    int seed;
    int first_offset;
    int last_offset;
    int rounds;
    real limit_ns;
    logic [63:0] mixed;
    string verdict;

    seed = 1;
    first_offset = -4;
    last_offset = 12;
    rounds = 2;
    limit_ns = 4.0e6;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    void'($urandom(seed));
    if (first_offset < -8) begin
      $display("commit_window: offsets before -8 fall ahead of the COMMIT write, taking -8");
      first_offset = -8;
    end
    mixed = mix(64'(seed) * 64'h2545_f491_4f6c_dd1d);
    content_seed = mixed[31:0];
    memory.latency = 24;
    memory.jitter = 8;

    fork
      begin
        #(limit_ns);
        $error("watchdog");
        $display("commit_window: FAIL, run still going after %0.0f ns", limit_ns);
        $finish;
      end
    join_none

    $display("commit_window: seed %0d, core_clk %0.4f ns, offsets %0d to %0d, %0d rounds", seed,
             core_period_ns, first_offset, last_offset, rounds);

    // power-up, both resets together
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // every layer reports the whole picture 0
    @(posedge core_clk);
    source_prog_valid <= 3'b111;
    source_prog_picture <= '0;
    source_prog_row <= {3{6'd63}};

    set_old = make_set(region_old);
    program_set(set_old);
    apb_write(COMMIT_ADDRESS, $urandom);
    wait_config("at power-up");
    checking = 1'b1;

    for (int round = 0; round < rounds; round++) begin
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        run_offset(offset);
      end
    end

    if (last_edge_hits == 0) begin
      fail("no command was accepted at the last edge with cmd_ready high before a copy");
      failure_notes.push_back("the sweep never reached the last edge before the copy");
    end
    if (failures == 0) begin
      $display("commit_window: PASS, %0d COMMITs with a command offered at core edges %0d to %0d, %0d taken at the last edge before the copy, every tile on one set",
               commits, first_offset, last_offset, last_edge_hits);
    end else begin
      verdict = "";
      foreach (failure_notes[i]) verdict = {verdict, i == 0 ? "" : ", ", failure_notes[i]};
      $error("%0d errors", failures);
      $display("commit_window: FAIL, %0d errors in %0d COMMITs: %s", failures, commits, verdict);
    end
    $finish;
  end

endmodule
