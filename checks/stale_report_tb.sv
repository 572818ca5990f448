module stale_report_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ivr_tb_pkg::*;

  localparam string TEST_NAME = "stale_report";

  `include "directed_registers.svh"

  localparam real APB_PERIOD_NS = 5.0;
  localparam real INPUT_DELAY_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam longint TILE_LIMIT_CYCLES = 30000;
  localparam int CONFIG_LIMIT_READS = 400;
  localparam int READS_PER_LINE = 16;

  // cycles of each report of the pictures in between, and from the report of P+4 to its command
  localparam int REPORT_HOLD_CYCLES = 56;
  localparam int COMMAND_DELAY_CYCLES = 64;
  localparam int REPORT_LOW_CYCLES = 200;

  // clocks
  real core_period_ns = 0.88889;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.2;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  `include "directed_pins.svh"

  `include "directed_flow.svh"

  // reads on the address channel, counted by line for the phase that owns the channel
  ivr_tb_config cfg;
  int line_reads [int];
  int stray_reads = 0;
  string first_stray;
  int reads_outstanding = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reads_outstanding = 0;
    end else begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        int plane;
        int row;
        int column;
        int key;
        cfg.decode(m_axi_araddr, int'(m_axi_arlen), plane, row, column);
        if (plane < 0) begin
          if (stray_reads == 0) first_stray = $sformatf("AR %h len %0d", m_axi_araddr, m_axi_arlen);
          stray_reads++;
        end else begin
          key = ivr_tb_model::line_key(column, plane == 0 ? row / 8 : row / 4);
          line_reads[key] = line_reads.exists(key) ? line_reads[key] + 1 : 1;
        end
        reads_outstanding++;
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1 && m_axi_rlast) reads_outstanding--;
    end
  end

  function automatic string line_text(int key);
    return $sformatf("line (%0d,%0d)", key / 1024, key % 1024);
  endfunction

  // Every line that the tiles of a phase need is read exactly once, because the cache was empty
  // of their tags at the start of the phase. Returns the lines needed but never read.
  function automatic string check_reads(string phase, ivr_tb_tile tile, ref int unread);
    string missing;
    int count;
    unread = 0;
    missing = "";
    foreach (tile.needed[key]) begin
      count = line_reads.exists(key) ? line_reads[key] : 0;
      if (count == 0) begin
        missing = {missing, missing == "" ? "" : ", ", line_text(key)};
        unread++;
      end else if (count != READS_PER_LINE) begin
        fail($sformatf("%s: %s read %0d times, %0d expected", phase, line_text(key), count,
                       READS_PER_LINE));
      end
    end
    foreach (line_reads[key]) begin
      if (!tile.needed.exists(key)) begin
        fail($sformatf("%s: %s read %0d times, though no tile needs it", phase, line_text(key),
                       line_reads[key]));
      end
    end
    if (stray_reads != 0) begin
      fail($sformatf("%s: %0d reads outside the planes, first %s", phase, stray_reads, first_stray));
    end
    return missing;
  endfunction

  function automatic void clear_reads();
    line_reads.delete();
    stray_reads = 0;
  endfunction

  `include "directed_apb.svh"

  task automatic program_set();
    apb_write(PIC_SIZE_ADDRESS, {3'b0, 13'(cfg.height), 3'b0, 13'(cfg.width)});
    apb_write(LUMA_BASE_LO_ADDRESS, cfg.luma_base[31:0]);
    apb_write(LUMA_BASE_HI_ADDRESS, {24'h0, cfg.luma_base[39:32]});
    apb_write(CB_BASE_LO_ADDRESS, cfg.cb_base[31:0]);
    apb_write(CB_BASE_HI_ADDRESS, {24'h0, cfg.cb_base[39:32]});
    apb_write(CR_BASE_LO_ADDRESS, cfg.cr_base[31:0]);
    apb_write(CR_BASE_HI_ADDRESS, {24'h0, cfg.cr_base[39:32]});
    apb_write(STRIDE_ADDRESS, {16'(cfg.chroma_stride), 16'(cfg.luma_stride)});
    apb_write(COMMIT_ADDRESS, $urandom);
  endtask

  task automatic wait_config();
    logic [31:0] status;
    for (int reads = 0; reads < CONFIG_LIMIT_READS; reads++) begin
      apb_read(STATUS_ADDRESS, status);
      if (status[CONFIG_VALID] === 1'b1 && status[COMMIT_PENDING] === 1'b0) return;
    end
    fail($sformatf("the core takes no configuration, STATUS %h", status));
  endtask

  // layer 0 reports two CTU rows, layers 1 and 2 are not used
  task automatic report(bit valid, int picture);
    @(posedge core_clk);
    source_prog_valid <= {2'b00, valid};
    source_prog_picture <= {4'b0000, 2'(picture)};
    source_prog_row <= {12'd0, 6'd2};
  endtask

  // tiles
  int next_uid = 1;

  function automatic ivr_tb_tile copy_tile(ivr_tb_tile pattern);
    ivr_tb_tile tile;
    tile = new(next_uid);
    next_uid++;
    tile.tile_x = pattern.tile_x;
    tile.tile_y = pattern.tile_y;
    tile.layer = pattern.layer;
    tile.picture = pattern.picture;
    tile.count = pattern.count;
    tile.reserved = pattern.reserved;
    for (int c = 0; c < 4; c++) begin
      tile.dvx[c] = pattern.dvx[c];
      tile.dvy[c] = pattern.dvy[c];
    end
    ivr_tb_model::expect_tile(tile, cfg);
    return tile;
  endfunction

  // returns the number of tiles whose residuals differ from the reference
  task automatic run_tiles(ivr_tb_tile tiles [$], string phase, output bit timed_out,
                           output int wrong_tiles);
    tile_result results [$];
    tile_result result;
    longint start;
    foreach (tiles[i]) begin
      result = new();
      result.tile = tiles[i];
      results.push_back(result);
      running.push_back(result);
      stream_tiles.push_back(tiles[i]);
      offer_queue.push_back(tiles[i]);
    end
    start = edge_count;
    timed_out = 1'b0;
    wrong_tiles = 0;
    while (!results[$].done) begin
      @(posedge core_clk);
      if (edge_count - start > TILE_LIMIT_CYCLES * tiles.size()) begin
        fail($sformatf("%s: %0d of %0d tiles accepted, tile %0d at beat %0d of %0d after %0d cycles",
                       phase, accepted, next_uid - 1, running.size() != 0 ? running[0].tile.uid : 0,
                       running.size() != 0 ? running[0].beats : 0,
                       running.size() != 0 ? running[0].tile.beats.size() : 0, edge_count - start));
        timed_out = 1'b1;
        return;
      end
    end
    foreach (results[i]) begin
      if (results[i].misses != 0) begin
        fail($sformatf("%s: tile %0d, %0d beats differ from the reference, first %s", phase,
                       results[i].tile.uid, results[i].misses, results[i].first_miss));
        wrong_tiles++;
      end
    end
  endtask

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

  // A tile of picture P fills the cache, the base goes on to P+3 while the layer's report is held
  // in one of two ways, and the same tile of P+4 follows.
  task automatic picture_cycle(string phase, bit pulse, ivr_tb_tile pattern, int picture,
                               logic [31:0] content [5]);
    ivr_tb_tile first [$];
    ivr_tb_tile probe [$];
    string unread_text;
    int unread;
    int lines;
    bit timed_out;
    int wrong_tiles;
    int failures_before;
    string notes;

    // picture P, every line read once
    pattern.picture = picture % 4;
    content_seed = content[0];
    report(1'b1, picture);
    first.push_back(copy_tile(pattern));
    clear_reads();
    failures_before = failures;
    run_tiles(first, {phase, ", picture P"}, timed_out, wrong_tiles);
    if (!timed_out) wait_reads_drained();
    unread_text = check_reads({phase, ", picture P"}, first[0], unread);
    if (unread != 0) fail($sformatf("%s, picture P: lines never read: %s", phase, unread_text));
    $display("stale_report: %s, picture %0d: tile %0d %s, %0d lines read", phase, picture,
             first[0].uid, timed_out ? "unfinished" : "done", line_reads.size());
    if (failures != failures_before) begin
      failure_notes.push_back($sformatf("%s: tile of picture P wrong", phase));
    end

    // pictures P+1 to P+3 written over P in place
    for (int step = 1; step <= 3; step++) begin
      content_seed = content[step];
      if (pulse) begin
        report(1'b1, picture + step);
        report(1'b0, picture + step);
        repeat (REPORT_HOLD_CYCLES - 2) @(posedge core_clk);
      end else begin
        report(1'b0, picture + step);
        repeat (REPORT_HOLD_CYCLES - 1) @(posedge core_clk);
      end
    end

    // picture P+4, with the tag of P and new pixels at the same addresses
    content_seed = content[4];
    report(1'b1, picture + 4);
    repeat (COMMAND_DELAY_CYCLES - 1) @(posedge core_clk);
    probe.push_back(copy_tile(pattern));
    clear_reads();
    run_tiles(probe, {phase, ", picture P+4"}, timed_out, wrong_tiles);
    if (!timed_out) wait_reads_drained();
    unread_text = check_reads({phase, ", picture P+4"}, probe[0], unread);
    lines = probe[0].needed.size();
    $display("stale_report: %s, picture %0d+4: tile %0d %s, %0d of %0d lines read", phase, picture,
             probe[0].uid, timed_out ? "unfinished" : "done", line_reads.size(), lines);
    notes = "";
    if (unread != 0) begin
      fail($sformatf("%s, picture P+4: lines never read: %s", phase, unread_text));
      notes = $sformatf("stale lines of picture P found by the tile of P+4, %0d of %0d lines not read again",
                        unread, lines);
    end
    if (timed_out) notes = {notes, notes == "" ? "" : ", ", "tile of P+4 unfinished"};
    if (wrong_tiles != 0) begin
      notes = {notes, notes == "" ? "" : ", ", "residuals of P+4 differ from the reference"};
    end
    if (notes != "") failure_notes.push_back($sformatf("%s: %s", phase, notes));
  endtask

  // A line that a running tile still needs must stay while its layer's report is invalid. The
  // report falls at the first residual beat of the first tile and comes back while it runs, so
  // that the second tile's lines, allocated meanwhile, are filled during the first tile.
  task automatic falling_report(string phase, ivr_tb_tile pattern, int picture,
                                logic [31:0] content);
    ivr_tb_tile tiles [$];
    ivr_tb_tile second;
    string unread_text;
    int unread;
    int needed;
    bit timed_out;
    int wrong_tiles;
    int failures_before;
    longint start;

    pattern.picture = picture % 4;
    content_seed = content;
    report(1'b1, picture);
    tiles.push_back(copy_tile(pattern));
    second = copy_tile(pattern);
    second.tile_x = 2;
    second.tile_y = 1;
    ivr_tb_model::expect_tile(second, cfg);
    tiles.push_back(second);
    clear_reads();
    failures_before = failures;
    fork
      run_tiles(tiles, phase, timed_out, wrong_tiles);
      begin
        start = edge_count;
        while ((running.size() == 0 || running[0].beats == 0)
               && edge_count - start < TILE_LIMIT_CYCLES) begin
          @(posedge core_clk);
        end
        report(1'b0, picture);
        repeat (REPORT_LOW_CYCLES) @(posedge core_clk);
        report(1'b1, picture);
      end
    join
    if (!timed_out) wait_reads_drained();
    foreach (tiles[1].needed[key]) tiles[0].needed[key] = 1'b1;
    unread_text = check_reads(phase, tiles[0], unread);
    needed = tiles[0].needed.size();
    if (unread != 0) fail($sformatf("%s: lines never read: %s", phase, unread_text));
    $display("stale_report: %s, picture %0d: tiles %0d and %0d %s, %0d of %0d lines read", phase,
             picture, tiles[0].uid, tiles[1].uid, timed_out ? "unfinished" : "done", line_reads.size(),
             needed);
    if (failures != failures_before) begin
      failure_notes.push_back($sformatf("%s: tiles wrong after their layer's report fell", phase));
    end
  endtask

  // run
  initial begin
    int seed;
    real limit_ns;
    logic [63:0] mixed;
    logic [31:0] content [5];
    ivr_tb_tile pattern;
    string verdict;

    seed = 1;
    limit_ns = 2.0e5;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    void'($urandom(seed));
    memory.latency = 24;
    memory.jitter = 8;

    fork
      begin
        #(limit_ns);
        $error("watchdog");
        $display("stale_report: FAIL, run still going after %0.0f ns", limit_ns);
        $finish;
      end
    join_none

    cfg = new(256, 128);
    cfg.luma_base = 40'h100_0000;
    cfg.cb_base = 40'h100_9000;
    cfg.cr_base = 40'h100_c000;
    cfg.luma_stride = 256;
    cfg.chroma_stride = 128;
    pattern = new(0);
    pattern.tile_x = 0;
    pattern.tile_y = 0;
    pattern.layer = 0;
    pattern.picture = 0;
    pattern.count = 2;
    pattern.dvx[0] = -24;
    pattern.dvy[0] = 3;
    pattern.dvx[1] = -13;
    pattern.dvy[1] = 16;
    $display("stale_report: seed %0d, core_clk %0.4f ns, %s, %s", seed, core_period_ns, cfg.describe(),
             pattern.describe());

    // power-up, both resets together
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    report(1'b1, 0);
    program_set();
    wait_config();

    // the layer's report falls to 0 through pictures 1 to 3
    for (int p = 0; p < 5; p++) begin
      mixed = mix(64'(seed) * 64'h2545_f491_4f6c_dd1d + 64'(p));
      content[p] = mixed[31:0];
    end
    picture_cycle("report invalid", 1'b0, pattern, 0, content);

    // The report is valid for one cycle at each of pictures 6 to 8. Picture 5 has a tag of its
    // own, so its tile cannot meet the lines that picture 4 left.
    for (int p = 0; p < 5; p++) begin
      mixed = mix(64'(seed) * 64'h2545_f491_4f6c_dd1d + 64'(p + 5));
      content[p] = mixed[31:0];
    end
    picture_cycle("report valid one cycle", 1'b1, pattern, 5, content);

    // the report falls to 0 for a while during two tiles of picture 10
    mixed = mix(64'(seed) * 64'h2545_f491_4f6c_dd1d + 64'(10));
    falling_report("report falls during the tile", pattern, 10, mixed[31:0]);

    if (failures == 0) begin
      $display("stale_report: PASS, the lines of picture P were read again for P+4 with the report invalid or valid for one cycle in between, running tiles kept their lines while the report fell, residuals as the reference");
    end else begin
      verdict = "";
      foreach (failure_notes[i]) verdict = {verdict, i == 0 ? "" : "; ", failure_notes[i]};
      if (verdict == "") verdict = "see the errors above";
      $error("%0d errors", failures);
      $display("stale_report: FAIL, %0d errors: %s", failures, verdict);
    end
    $finish;
  end

endmodule
