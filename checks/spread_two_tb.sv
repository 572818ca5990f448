module spread_two_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ivr_tb_pkg::*;

  localparam string TEST_NAME = "spread_two";

  `include "directed_registers.svh"

  localparam real APB_PERIOD_NS = 5.0;
  localparam real INPUT_DELAY_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam longint TILE_LIMIT_CYCLES = 10000;
  localparam int CONFIG_LIMIT_READS = 400;
  localparam int TILES_IN_ROW = 20;
  localparam int FIRST_TIMED_TILE = 2;
  localparam int TILE_CYCLES = 768;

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

  // reads on the address channel, each address kept
  ivr_tb_config cfg;
  bit address_reads [longint];
  int refetches = 0;
  string first_refetch;
  int reads_outstanding = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reads_outstanding = 0;
    end else begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        if (address_reads.exists(longint'(m_axi_araddr))) begin
          if (refetches == 0) first_refetch = $sformatf("%h", m_axi_araddr);
          refetches++;
        end else begin
          address_reads[longint'(m_axi_araddr)] = 1'b1;
        end
        reads_outstanding++;
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1 && m_axi_rlast) reads_outstanding--;
    end
  end

  function automatic void clear_reads();
    address_reads.delete();
    refetches = 0;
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

  // every layer reports every CTU row of picture 0
  task automatic report(int rows);
    @(posedge core_clk);
    source_prog_valid <= 3'b111;
    source_prog_picture <= '0;
    source_prog_row <= {3{6'(rows)}};
  endtask

  // tiles
  int next_uid = 1;

  function automatic ivr_tb_tile new_tile();
    ivr_tb_tile tile;
    tile = new(next_uid);
    next_uid++;
    return tile;
  endfunction

  // returns the number of tiles whose residuals differ from the reference
  task automatic run_tiles(ivr_tb_tile tiles [$], string phase, output bit timed_out,
                           output int wrong_tiles, output tile_result results [$]);
    tile_result result;
    longint start;
    results.delete();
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

  // The sustained figure of the Specification, section Throughput: cycles from the first residual
  // beat of the third tile to the last beat of the last tile, a tile-candidate.
  task automatic workload(int seed, int candidates, int latency);
    ivr_tb_tile tiles [$];
    ivr_tb_tile tile;
    tile_result results [$];
    int offsets [$];
    int vertical;
    int wrong_tiles;
    bit timed_out;
    longint span;
    int tile_candidates;
    real mean;
    string phase;
    string text;

    void'($urandom(seed));
    phase = $sformatf("seed %0d, %0d candidates, read latency %0d", seed, candidates, latency);
    memory.latency = latency;
    memory.jitter = 0;
    memory.ar_ready_percent = 100;
    memory.r_gap_percent = 0;
    memory.interleave = 1'b0;

    // A commit of the same set empties the cache, so every run starts cold.
    report(cfg.ctu_rows());
    program_set();
    wait_config();
    clear_reads();

    // tiles of tile row 1, candidates within the spread at one integer vertical offset
    vertical = int'($urandom_range(0, 60)) - 30;
    text = "";
    for (int x = 0; x < TILES_IN_ROW; x++) begin
      tile = new_tile();
      tile.tile_x = x;
      tile.tile_y = 1;
      tile.layer = 0;
      tile.picture = 0;
      tile.count = candidates;
      tile.style = $urandom_range(0, 3);
      offsets.delete();
      offsets.push_back(0);
      offsets.push_back(int'($urandom_range(0, 58)));
      if (candidates == 3) offsets.push_back(58);
      offsets.shuffle();
      for (int c = 0; c < 4; c++) begin
        tile.dvx[c] = c < candidates ? 4 * offsets[c] + int'($urandom_range(0, 3)) : 0;
        tile.dvy[c] = c < candidates ? 4 * vertical + int'($urandom_range(0, 3)) : 0;
      end
      ivr_tb_model::expect_tile(tile, cfg);
      tiles.push_back(tile);
      if (x < 3) text = {text, x == 0 ? "" : "; ", tile.describe()};
    end
    $display("spread_two: %s, integer dvy %0d, %0d line rows a tile, %s; ...", phase, vertical,
             (131 + vertical) / 8 - (61 + vertical) / 8 + 1, text);

    run_tiles(tiles, phase, timed_out, wrong_tiles, results);
    if (!timed_out) wait_reads_drained();
    if (timed_out) begin
      failure_notes.push_back($sformatf("%s: tiles unfinished", phase));
      return;
    end

    span = results[TILES_IN_ROW - 1].last_cycle - results[FIRST_TIMED_TILE].first_cycle + 1;
    tile_candidates = (TILES_IN_ROW - FIRST_TIMED_TILE) * candidates;
    mean = real'(span) / real'(tile_candidates);
    for (int i = 0; i < TILES_IN_ROW; i++) begin
      $display("spread_two: %s, tile %0d: beats from cycle %0d to %0d, %0d cycles", phase, i,
               results[i].first_cycle, results[i].last_cycle,
               results[i].last_cycle - results[i].first_cycle + 1);
    end
    $display("spread_two: %s: %0d cycles for %0d tile-candidates, %0.2f each (at most %0d, %0d.00)",
             phase, span, tile_candidates, mean, TILE_CYCLES * tile_candidates, TILE_CYCLES);
    if (span > TILE_CYCLES * tile_candidates) begin
      fail($sformatf("%s: %0d cycles for %0d tile-candidates, %0.2f each, over %0d", phase, span,
                     tile_candidates, mean, TILE_CYCLES));
      failure_notes.push_back($sformatf("%s: %0.2f cycles a tile-candidate, over %0d", phase, mean,
                                        TILE_CYCLES));
    end
    if (refetches != 0) begin
      fail($sformatf("%s: %0d reads repeated within the spread, first at %s", phase, refetches,
                     first_refetch));
      failure_notes.push_back($sformatf("%s: %0d reads repeated", phase, refetches));
    end
    if (wrong_tiles != 0) begin
      failure_notes.push_back($sformatf("%s: residuals of %0d tiles differ from the reference", phase,
                                        wrong_tiles));
    end
  endtask

  // run
  initial begin
    int seed;
    int seeds;
    real limit_ns;
    int runs;
    string verdict;

    seed = 1;
    seeds = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("seeds=%d", seeds));
    limit_ns = 2.0e6 * seeds;
    void'($value$plusargs("limit_ns=%f", limit_ns));

    fork
      begin
        #(limit_ns);
        $error("watchdog");
        $display("spread_two: FAIL, run still going after %0.0f ns", limit_ns);
        $finish;
      end
    join_none

    void'($urandom(seed));
    cfg = new(1280, 192);
    $display("spread_two: seeds %0d to %0d, core_clk %0.4f ns, %s", seed, seed + seeds - 1,
             core_period_ns, cfg.describe());

    // power-up, both resets together
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    runs = 0;
    for (int s = seed; s < seed + seeds; s++) begin
      for (int candidates = 2; candidates <= 3; candidates++) begin
        workload(s, candidates, 40);
        workload(s, candidates, 1);
        runs += 2;
      end
    end

    if (failures == 0) begin
      $display("spread_two: PASS, %0d runs of two and three candidates within the spread at 768 cycles a tile-candidate or less, residuals as the reference",
               runs);
    end else begin
      verdict = "";
      foreach (failure_notes[i]) verdict = {verdict, i == 0 ? "" : "; ", failure_notes[i]};
      if (verdict == "") verdict = "see the errors above";
      $error("%0d errors", failures);
      $display("spread_two: FAIL, %0d errors: %s", failures, verdict);
    end
    $finish;
  end

endmodule
