module walk_hit_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ivr_tb_pkg::*;

  localparam string TEST_NAME = "walk_hit";

  `include "directed_registers.svh"

  localparam real APB_PERIOD_NS = 5.0;
  localparam real INPUT_DELAY_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam longint TILE_LIMIT_CYCLES = 30000;
  localparam int CONFIG_LIMIT_READS = 400;
  localparam int READS_PER_LINE = 16;

  // Four tiles fill every entry of the command queue, so that the idle allocator decodes the
  // first of them again and again. Its first line then sits under the walk's tag registers.
  localparam int FILL_TILES = 4;

  // cycles that each report of the pictures in between is held
  localparam int REPORT_HOLD_CYCLES = 40;

  // clocks
  real core_period_ns = 0.8;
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

  // every layer reports the whole picture with the given tag
  task automatic report(int picture, int cycles);
    @(posedge core_clk);
    source_prog_valid <= 3'b111;
    source_prog_picture <= {3{2'(picture)}};
    source_prog_row <= {3{6'd63}};
    repeat (cycles) @(posedge core_clk);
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

  task automatic run_tiles(ivr_tb_tile tiles [$], string phase, output bit timed_out);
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

  // run
  initial begin
    int seed;
    real limit_ns;
    logic [63:0] mixed;
    int picture;
    ivr_tb_tile pattern;
    ivr_tb_tile fill [$];
    ivr_tb_tile probe [$];
    string unread_fill;
    string unread_probe;
    int unread;
    bit timed_out;
    int failures_before;
    string verdict;

    seed = 1;
    limit_ns = 2.0e5;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    void'($urandom(seed));
    mixed = mix(64'(seed) * 64'h2545_f491_4f6c_dd1d);
    content_seed = mixed[31:0];
    memory.latency = 24;
    memory.jitter = 8;

    fork
      begin
        #(limit_ns);
        $error("watchdog");
        $display("walk_hit: FAIL, run still going after %0.0f ns", limit_ns);
        $finish;
      end
    join_none

    // one tile, repeated, with a single candidate so that its lines fit the cache together
    cfg = new($urandom_range(0, 1) != 0 ? 320 : 256, $urandom_range(0, 1) != 0 ? 256 : 192);
    picture = $urandom_range(0, 3);
    pattern = new(0);
    pattern.tile_x = $urandom_range(0, cfg.width / 64 - 1);
    pattern.tile_y = $urandom_range(0, cfg.height / 64 - 1);
    pattern.layer = $urandom_range(0, 2);
    pattern.picture = picture;
    pattern.count = 1;
    for (int c = 0; c < 4; c++) begin
      pattern.dvx[c] = int'($urandom_range(0, 256)) - 128;
      pattern.dvy[c] = int'($urandom_range(0, 64)) - 32;
    end
    $display("walk_hit: seed %0d, core_clk %0.4f ns, %s, %0d fill tiles of %s", seed, core_period_ns,
             cfg.describe(), FILL_TILES, pattern.describe());

    // power-up, both resets together
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    report(picture, 0);
    program_set();
    wait_config();

    // picture P: four tiles share every line, each line read once
    for (int i = 0; i < FILL_TILES; i++) fill.push_back(copy_tile(pattern));
    clear_reads();
    run_tiles(fill, "fill", timed_out);
    if (!timed_out) wait_reads_drained();
    unread_fill = check_reads("fill", fill[0], unread);
    if (unread != 0) fail($sformatf("fill: lines never read: %s", unread_fill));
    $display("walk_hit: picture %0d, %0d tiles done, %0d lines read", picture, FILL_TILES,
             line_reads.size());
    if (failures != 0) failure_notes.push_back("fill tiles of picture P wrong");

    // The base moves on to P+3 while the unit is idle. At P+2 every line of P is two pictures
    // behind its layer's report, and no tile needs it, so it must be dropped.
    for (int step = 1; step <= 3; step++) report(picture + step, REPORT_HOLD_CYCLES);

    // Picture P+4 has the tag of P and new pixels at the same addresses. Its tile must read every
    // line again, and its residuals must come from the new pixels.
    content_seed = mixed[63:32];
    report(picture + 4, REPORT_HOLD_CYCLES);
    probe.push_back(copy_tile(pattern));
    clear_reads();
    failures_before = failures;
    run_tiles(probe, "probe", timed_out);
    if (!timed_out) wait_reads_drained();
    unread_probe = check_reads("probe", probe[0], unread);
    $display("walk_hit: picture %0d+4, tile %0d done, %0d of %0d lines read", picture, probe[0].uid,
             line_reads.size(), probe[0].needed.size());
    if (unread != 0) begin
      fail($sformatf("probe: lines never read: %s", unread_probe));
      failure_notes.push_back($sformatf("stale line of picture P found by the tile of P+4: %s not read again",
                                        unread_probe));
    end
    if (timed_out) failure_notes.push_back("tile of picture P+4 unfinished");
    if (failures != failures_before && unread == 0 && !timed_out) failure_notes.push_back("tile of picture P+4 wrong");

    if (failures == 0) begin
      $display("walk_hit: PASS, %0d tiles of picture tag %0d, every line dropped by the report two pictures on and read again for picture P+4, residuals as the reference",
               FILL_TILES + 1, picture);
    end else begin
      verdict = "";
      foreach (failure_notes[i]) verdict = {verdict, i == 0 ? "" : "; ", failure_notes[i]};
      if (verdict == "") verdict = "see the errors above";
      $error("%0d errors", failures);
      $display("walk_hit: FAIL, %0d errors: %s", failures, verdict);
    end
    $finish;
  end

endmodule
