module rready_hold_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ivr_tb_pkg::*;

  localparam string TEST_NAME = "rready_hold";

  `include "directed_registers.svh"

  localparam real APB_PERIOD_NS = 5.0;
  localparam real INPUT_DELAY_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam longint TILE_LIMIT_CYCLES = 30000;
  localparam int CONFIG_LIMIT_READS = 400;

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

  // reads in flight
  int reads_outstanding = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reads_outstanding = 0;
    end else begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready) reads_outstanding++;
      if (m_axi_rvalid && m_axi_rready === 1'b1 && m_axi_rlast) reads_outstanding--;
    end
  end

  // holds of the R channel, cycles in a row with a beat offered and m_axi_rready not 1
  localparam int EDGE_ROWS = 0;
  localparam int ORDINARY = 1;
  localparam string SCENARIO_NAMES [2] = '{"edge rows", "ordinary mix"};

  int bound = 78;
  int scenario = EDGE_ROWS;
  string case_name = "power-up";
  int hold = 0;
  longint hold_start = 0;
  string hold_place = "";
  bit rready_unknown = 1'b0;
  int case_longest;
  string case_place;
  int case_holds;
  longint case_held;
  int scenario_longest [2] = '{0, 0};
  string scenario_place [2] = '{"", ""};
  int scenario_holds [2] = '{0, 0};
  int over_bound = 0;
  string first_over = "";

  // the strip of the tile whose residuals are leaving, about ten cycles behind its bank reads
  function automatic string strip_text(tile_result result);
    int block;
    int row;
    int position;
    int candidate;
    if (result.beats == 0) return "before its first residual beat";
    block = result.beats / 96;
    row = result.beats % 96;
    position = block / result.tile.count;
    candidate = block % result.tile.count;
    if (row < 64) return $sformatf("at luma strip (%0d, %0d) row %0d", position, candidate, row);
    return $sformatf("at %s strip (%0d, %0d) row %0d", position < 4 ? "Cb" : "Cr", position, candidate,
                     row - 64);
  endfunction

  function automatic string place_text();
    if (running.size() == 0) return "no tile running";
    return $sformatf("tile %0d (%0d,%0d) %s", running[0].tile.uid, running[0].tile.tile_x,
                     running[0].tile.tile_y, strip_text(running[0]));
  endfunction

  function automatic void close_hold();
    string text;
    text = $sformatf("%s, from cycle %0d", hold_place, hold_start);
    case_holds++;
    case_held += hold;
    scenario_holds[scenario]++;
    if (hold > case_longest) begin
      case_longest = hold;
      case_place = text;
    end
    text = {case_name, ", ", text};
    if (hold > scenario_longest[scenario]) begin
      scenario_longest[scenario] = hold;
      scenario_place[scenario] = text;
    end
    if (hold > bound) begin
      over_bound++;
      if (first_over == "") first_over = $sformatf("%0d cycles in %s", hold, text);
      fail($sformatf("m_axi_rready held at 0 for %0d cycles under an offered beat, over the bound of %0d, %s",
                     hold, bound, text));
    end
    hold = 0;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (m_axi_rvalid === 1'b1 && m_axi_rready !== 1'b1) begin
        if (hold == 0) begin
          hold_start = edge_count;
          hold_place = place_text();
        end
        hold++;
      end else if (hold != 0) begin
        close_hold();
      end
      if ($isunknown(m_axi_rready) && !rready_unknown) begin
        rready_unknown = 1'b1;
        fail("m_axi_rready unknown outside reset");
      end
    end
  end

  `include "directed_apb.svh"

  ivr_tb_config cfg;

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

  function automatic ivr_tb_tile new_tile(int tile_x, int tile_y, int count);
    ivr_tb_tile tile;
    tile = new(next_uid);
    next_uid++;
    tile.tile_x = tile_x;
    tile.tile_y = tile_y;
    tile.layer = 0;
    tile.picture = 0;
    tile.count = count;
    tile.style = $urandom_range(0, 3);
    return tile;
  endfunction

  // every luma and chroma window row of the candidate lies above, or every one below, the picture
  function automatic bit window_outside(int tile_y, int dvy);
    int luma_top;
    int chroma_top;
    luma_top = 64 * tile_y + (dvy >>> 2) - 3;
    chroma_top = 32 * tile_y + (dvy >>> 3) - 1;
    return (luma_top + 70 < 0 && chroma_top + 34 < 0)
        || (luma_top >= cfg.height && chroma_top >= cfg.height / 2);
  endfunction

  // the smallest dvy that puts the windows of the last tile row below the picture, and the
  // largest that puts those of tile row 0 above it
  function automatic int below_dvy();
    for (int dvy = 0; dvy <= 511; dvy++) begin
      if (window_outside(cfg.ctu_rows() - 1, dvy)) return dvy;
    end
    return 512;
  endfunction

  function automatic int above_dvy();
    for (int dvy = 0; dvy >= -512; dvy--) begin
      if (window_outside(0, dvy)) return dvy;
    end
    return -513;
  endfunction

  // A tile of the top or the bottom tile row whose candidates all read one repeated picture row.
  // The candidates share the integer dvx plus the given steps, so consecutive luma strips read
  // the same banks.
  function automatic ivr_tb_tile edge_tile(bit below, int tile_x, int count, int offset,
                                           int step = 0);
    ivr_tb_tile tile;
    tile = new_tile(tile_x, below ? cfg.ctu_rows() - 1 : 0, count);
    for (int c = 0; c < 4; c++) begin
      tile.dvx[c] = c < count ? 4 * (offset + c * step) + int'($urandom_range(0, 3)) : 0;
      tile.dvy[c] = 0;
      if (c < count) begin
        tile.dvy[c] = below ? int'($urandom_range(below_dvy(), 511))
                            : -int'($urandom_range(-above_dvy(), 512));
        if (!window_outside(tile.tile_y, tile.dvy[c])) begin
          fail($sformatf("%s, candidate %0d reads rows of the picture", tile.describe(), c));
        end
      end
    end
    return tile;
  endfunction

  // tile row 1 with the candidates of the Specification's workload, integer offsets 0, 21, 37
  // and 58 in random order, one integer dvy and random fractions
  function automatic ivr_tb_tile workload_tile(int tile_x, int vertical);
    ivr_tb_tile tile;
    int offsets [$];
    tile = new_tile(tile_x, 1, 4);
    offsets = {0, 21, 37, 58};
    offsets.shuffle();
    for (int c = 0; c < 4; c++) begin
      tile.dvx[c] = 4 * offsets[c] + int'($urandom_range(0, 3));
      tile.dvy[c] = 4 * vertical + int'($urandom_range(0, 3));
    end
    return tile;
  endfunction

  // anywhere in the picture, dvx within 128 pixels and dvy over the whole field
  function automatic ivr_tb_tile random_tile();
    ivr_tb_tile tile;
    tile = new_tile($urandom_range(0, cfg.line_columns() - 1), $urandom_range(0, cfg.ctu_rows() - 1),
                    $urandom_range(1, 4));
    for (int c = 0; c < 4; c++) begin
      tile.dvx[c] = int'($urandom_range(0, 1023)) - 512;
      tile.dvy[c] = int'($urandom_range(0, 1023)) - 512;
    end
    return tile;
  endfunction

  // summary and verdict
  task automatic conclude(string stopped);
    int longest;
    string verdict;
    longest = scenario_longest[EDGE_ROWS] > scenario_longest[ORDINARY] ? scenario_longest[EDGE_ROWS]
                                                                          : scenario_longest[ORDINARY];
    for (int s = 0; s < 2; s++) begin
      $display("rready_hold: scenario %s, %s: longest hold %0d cycles of %0d holds%s%s",
               s == EDGE_ROWS ? "a" : "b", SCENARIO_NAMES[s], scenario_longest[s], scenario_holds[s],
               scenario_longest[s] != 0 ? ", in " : "", scenario_place[s]);
    end
    if (stopped != "") begin
      failures++;
      failure_notes.push_back(stopped);
    end else if (scenario_holds[EDGE_ROWS] == 0) begin
      // a worst case that never filled the buffer would pass without testing anything
      failures++;
      failure_notes.push_back("the edge-row tiles never held the R channel, so the worst case went untested");
    end
    if (failures == 0) begin
      $display("rready_hold: PASS, longest hold %0d cycles (bound %0d)", longest, bound);
    end else begin
      verdict = over_bound != 0 ? $sformatf("over the bound %0d times, first %s", over_bound, first_over)
                                : "within the bound";
      foreach (failure_notes[i]) verdict = {verdict, "; ", failure_notes[i]};
      if (over_bound == 0 && failure_notes.size() == 0) verdict = {verdict, "; see the errors above"};
      $error("%0d errors", failures);
      $display("rready_hold: FAIL, longest hold %0d cycles (bound %0d), %s", longest, bound, verdict);
    end
    $finish;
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
        if (hold != 0) close_hold();
        conclude($sformatf("%s: %0d reads still outstanding after %0d cycles", case_name,
                           reads_outstanding, TILE_LIMIT_CYCLES));
      end
    end
  endtask

  // One case is a commit, which empties the cache, and its tiles. With stream_first the current
  // view of the tiles is buffered before any command is offered, so that a tile's strips wait
  // only for its lines. Each command is offered its delay in cycles after the one before.
  task automatic run_case(string name, int kind, ivr_tb_tile tiles [$], int delays [$],
                          bit stream_first, bit interleave);
    tile_result results [$];
    tile_result result;
    longint start;
    int wrong_tiles;
    string text;

    memory.latency = 1;
    memory.jitter = 0;
    memory.ar_ready_percent = 100;
    memory.r_gap_percent = 0;
    memory.interleave = interleave;
    report(cfg.ctu_rows());
    program_set();
    wait_config();

    case_name = name;
    scenario = kind;
    case_longest = 0;
    case_place = "";
    case_holds = 0;
    case_held = 0;
    text = "";
    foreach (tiles[i]) begin
      ivr_tb_model::expect_tile(tiles[i], cfg);
      text = {text, i == 0 ? "" : "; ", tiles[i].describe(),
              delays[i] != 0 ? $sformatf(" offered %0d cycles later", delays[i]) : ""};
      result = new();
      result.tile = tiles[i];
      results.push_back(result);
      running.push_back(result);
      stream_tiles.push_back(tiles[i]);
    end
    $display("rready_hold: %s, %s", name, text);

    start = edge_count;
    if (stream_first) begin
      while (stream_tiles.size() > (tiles.size() > 2 ? tiles.size() - 2 : 0)) begin
        @(posedge core_clk);
        if (edge_count - start > TILE_LIMIT_CYCLES) begin
          conclude($sformatf("%s: current view not taken after %0d cycles", name, TILE_LIMIT_CYCLES));
        end
      end
    end
    foreach (tiles[i]) begin
      repeat (delays[i]) @(posedge core_clk);
      offer_queue.push_back(tiles[i]);
    end

    while (!results[$].done) begin
      @(posedge core_clk);
      if (edge_count - start > TILE_LIMIT_CYCLES * tiles.size()) begin
        if (hold != 0) close_hold();
        conclude($sformatf("%s: %0d tiles accepted, tile %0d at beat %0d of %0d after %0d cycles",
                           name, accepted, running.size() != 0 ? running[0].tile.uid : 0,
                           running.size() != 0 ? running[0].beats : 0,
                           running.size() != 0 ? running[0].tile.beats.size() : 0,
                           edge_count - start));
      end
    end
    wait_reads_drained();

    wrong_tiles = 0;
    foreach (results[i]) begin
      if (results[i].misses != 0) begin
        fail($sformatf("%s: tile %0d, %0d beats differ from the reference, first %s", name,
                       results[i].tile.uid, results[i].misses, results[i].first_miss));
        wrong_tiles++;
      end
    end
    if (wrong_tiles != 0) begin
      failure_notes.push_back($sformatf("%s: residuals of %0d tiles differ from the reference", name,
                                        wrong_tiles));
    end
    $display("rready_hold: %s: longest hold %0d cycles%s%s, %0d holds, %0d cycles held in all, %0d cycles",
             name, case_longest, case_longest != 0 ? ", " : "", case_place, case_holds, case_held,
             edge_count - start);
  endtask

  // scenario a, windows wholly above or below the picture, the worst case that the Interface names
  task automatic edge_rows();
    ivr_tb_tile tiles [$];
    int delay;
    bit below;

    // One tile into an idle block at every integer dvx within a line column, which gives windows
    // of two and of three banks and first strips in one and in two line columns.
    for (int offset = 0; offset < 64; offset++) begin
      for (int side = 0; side < 2; side++) begin
        tiles = {edge_tile(side[0], $urandom_range(2, 16), 4, offset)};
        run_case($sformatf("edge rows, one tile %s the picture, integer dvx %0d",
                           side != 0 ? "below" : "above", offset),
                 EDGE_ROWS, tiles, {0}, 1'b1, offset % 2 == 1);
      end
    end

    // The second tile's lines fill while the strips of the first hold their banks.
    for (int order = 0; order < 2; order++) begin
      tiles = {edge_tile(order[0], $urandom_range(2, 16), 4, $urandom_range(0, 63)),
               edge_tile(!order[0], $urandom_range(2, 16), 4, $urandom_range(0, 63))};
      run_case($sformatf("edge rows, tiles %s and %s the picture together",
                         order != 0 ? "below" : "above", order != 0 ? "above" : "below"),
               EDGE_ROWS, tiles, {0, 0}, 1'b1, order == 1);
    end

    // the second command later, so that its fills meet other points of the first tile's strips
    for (int run = 0; run < 40; run++) begin
      below = $urandom_range(0, 1);
      delay = 25 + 75 * run + int'($urandom_range(0, 74));
      tiles = {edge_tile(below, $urandom_range(2, 16), 4, $urandom_range(0, 63)),
               edge_tile(!below, $urandom_range(2, 16), 4, $urandom_range(0, 63))};
      run_case($sformatf("edge rows, second tile %0d cycles after the first", delay), EDGE_ROWS,
               tiles, {0, delay}, 1'b1, run % 2 == 1);
    end

    // fewer candidates, and candidates 8 and 16 pixels apart
    for (int count = 1; count <= 3; count++) begin
      for (int side = 0; side < 2; side++) begin
        tiles = {edge_tile(side[0], $urandom_range(2, 16), count, $urandom_range(0, 63))};
        run_case($sformatf("edge rows, one tile of %0d candidates %s the picture", count,
                           side != 0 ? "below" : "above"), EDGE_ROWS, tiles, {0}, 1'b1, side == 1);
      end
    end
    for (int step = 8; step <= 16; step += 8) begin
      for (int side = 0; side < 2; side++) begin
        tiles = {edge_tile(side[0], $urandom_range(2, 14), 4, $urandom_range(0, 63), step)};
        run_case($sformatf("edge rows, one tile %s the picture, candidates %0d pixels apart",
                           side != 0 ? "below" : "above", step), EDGE_ROWS, tiles, {0}, 1'b1, 1'b0);
      end
    end
  endtask

  // scenario b, tiles of the workload and random tiles, offered ahead
  task automatic ordinary_mix();
    ivr_tb_tile tiles [$];
    int delays [$];
    int vertical;

    vertical = int'($urandom_range(0, 60)) - 30;
    tiles.delete();
    delays.delete();
    for (int x = 0; x < 6; x++) begin
      tiles.push_back(workload_tile(x, vertical));
      delays.push_back(0);
    end
    run_case($sformatf("ordinary mix, workload tiles at integer dvy %0d", vertical), ORDINARY, tiles,
             delays, 1'b0, 1'b1);

    tiles.delete();
    delays.delete();
    for (int i = 0; i < 4; i++) begin
      tiles.push_back(random_tile());
      delays.push_back(0);
    end
    run_case("ordinary mix, random tiles", ORDINARY, tiles, delays, 1'b0, 1'b0);
  endtask

  // run
  initial begin
    int seed;
    real limit_ns;

    seed = 1;
    limit_ns = 4.0e6;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("limit_ns=%f", limit_ns));

    fork
      begin
        #(limit_ns);
        $error("watchdog");
        if (hold != 0) close_hold();
        conclude($sformatf("run still going after %0.0f ns in %s", limit_ns, case_name));
      end
    join_none

    void'($urandom(seed));
    cfg = new(1280, 192);
    $display("rready_hold: seed %0d, core_clk %0.4f ns, bound %0d cycles, %s", seed, core_period_ns,
             bound, cfg.describe());

    // power-up, both resets together
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    edge_rows();
    ordinary_mix();
    conclude("");
  end

endmodule
