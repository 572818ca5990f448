module stride_reads_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ivr_tb_pkg::*;

  localparam string TEST_NAME = "stride_reads";

  `include "directed_registers.svh"

  localparam real APB_PERIOD_NS = 5.0;
  localparam real INPUT_DELAY_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam longint TILE_LIMIT_CYCLES = 30000;
  localparam int CONFIG_LIMIT_READS = 400;
  localparam int NOTED_ADDRESSES = 4;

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

  // address channel, every read kept in the order of its handshake
  logic [39:0] read_address [$];
  int read_length [$];
  int reads_outstanding = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reads_outstanding = 0;
    end else begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        read_address.push_back(m_axi_araddr);
        read_length.push_back(int'(m_axi_arlen));
        reads_outstanding++;
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1 && m_axi_rlast) reads_outstanding--;
    end
  end

  // the reads that the tiles of a case must give, by their address and length
  typedef logic [47:0] read_key_t;

  int expected_count [read_key_t];
  string expected_name [read_key_t];
  int expected_line [read_key_t];
  int expected_index [read_key_t];

  function automatic read_key_t read_key(logic [39:0] address, int length);
    return {8'(length), address};
  endfunction

  function automatic string line_text(int key);
    return $sformatf("line (%0d,%0d)", key / 1024, key % 1024);
  endfunction

  // the 16 reads of a line in the order of the Interface, section AXI4 read master
  function automatic void expect_line(ivr_tb_config cfg, int key);
    int column;
    int line_row;
    int index;
    logic [39:0] address;
    int length;
    string name;
    read_key_t read;
    column = key / 1024;
    line_row = key % 1024;
    for (int plane = 0; plane < 3; plane++) begin
      for (int r = 0; r < (plane == 0 ? 8 : 4); r++) begin
        if (plane == 0) begin
          address = cfg.luma_base + 40'(8 * line_row + r) * 40'(cfg.luma_stride) + 40'(64 * column);
          length = 3;
        end else begin
          address = (plane == 1 ? cfg.cb_base : cfg.cr_base)
                  + 40'(4 * line_row + r) * 40'(cfg.chroma_stride) + 40'(32 * column);
          length = 1;
        end
        index = plane == 0 ? r : 4 + 4 * plane + r;
        name = $sformatf("%s %s row %0d", line_text(key), plane == 0 ? "luma" : plane == 1 ? "Cb" : "Cr",
                         r);
        read = read_key(address, length);
        if (expected_count.exists(read)) begin
          expected_count[read]++;
          fail($sformatf("%s and %s share the address %h", expected_name[read], name, address));
        end else begin
          expected_count[read] = 1;
          expected_name[read] = name;
          expected_line[read] = key;
          expected_index[read] = index;
        end
      end
    end
  endfunction

  function automatic logic [39:0] distance(logic [39:0] from, logic [39:0] to);
    logic [39:0] up;
    up = to - from;
    return up[39] ? from - to : up;
  endfunction

  function automatic string power_text(logic [39:0] value);
    for (int k = 0; k < 40; k++) begin
      if (value == (40'd1 << k)) return $sformatf(", 2^%0d", k);
    end
    return "";
  endfunction

  // Every read must be one of the case's expected reads, the reads of a line must come in their
  // order, and every expected read must be seen. A line may be read again after an eviction. Each
  // wrong read is paired with the nearest expected read of its length that was never seen.
  function automatic int check_reads(string name, ref string note);
    int seen [read_key_t];
    bit paired [read_key_t];
    int last_index [int];
    int wrong;
    int missing;
    int key;
    int index;
    read_key_t read;
    string first_wrong;
    read_key_t nearest;
    logic [39:0] nearest_gap;
    logic [39:0] gap;
    bit found;
    wrong = 0;
    missing = 0;
    first_wrong = "";

    // Reads at expected addresses, and the order within each line. With reads at wrong addresses
    // a refetched line can seem to go back, so the order is judged only without them.
    foreach (read_address[i]) begin
      read = read_key(read_address[i], read_length[i]);
      if (expected_count.exists(read)) begin
        seen[read] = seen.exists(read) ? seen[read] + 1 : 1;
      end else begin
        wrong++;
      end
    end
    if (wrong == 0) begin
      foreach (read_address[i]) begin
        read = read_key(read_address[i], read_length[i]);
        key = expected_line[read];
        index = expected_index[read];
        if (index != 0 && last_index.exists(key) && index <= last_index[key]) begin
          fail($sformatf("%s: %s read out of the line's order", name, expected_name[read]));
        end
        last_index[key] = index;
      end
    end
    wrong = 0;

    // reads at wrong addresses
    foreach (read_address[i]) begin
      read = read_key(read_address[i], read_length[i]);
      if (!expected_count.exists(read)) begin
        wrong++;
        found = 1'b0;
        foreach (expected_count[candidate]) begin
          if (candidate[47:40] == 8'(read_length[i]) && !seen.exists(candidate)
              && !paired.exists(candidate)) begin
            gap = distance(candidate[39:0], read_address[i]);
            if (!found || gap < nearest_gap) begin
              nearest = candidate;
              nearest_gap = gap;
              found = 1'b1;
            end
          end
        end
        if (found) paired[nearest] = 1'b1;
        if (wrong <= NOTED_ADDRESSES) begin
          if (found) begin
            fail($sformatf("%s: read %0d at %h len %0d is no read of a needed line, nearest unread is %s at %h, %s by %h%s",
                           name, i, read_address[i], read_length[i], expected_name[nearest],
                           nearest[39:0], read_address[i] < nearest[39:0] ? "below" : "above",
                           nearest_gap, power_text(nearest_gap)));
          end else begin
            fail($sformatf("%s: read %0d at %h len %0d is no read of a needed line", name, i,
                           read_address[i], read_length[i]));
          end
        end
        if (first_wrong == "") first_wrong = $sformatf("%h", read_address[i]);
      end
    end

    // expected reads never seen
    foreach (expected_count[read]) begin
      if (!seen.exists(read)) begin
        missing++;
        if (missing <= NOTED_ADDRESSES) begin
          fail($sformatf("%s: %s never read at %h", name, expected_name[read], read[39:0]));
        end
      end
    end
    $display("stride_reads: %s, %0d reads, %0d of %0d expected reads seen, %0d at wrong addresses",
             name, read_address.size(), expected_count.size() - missing, expected_count.size(), wrong);
    note = "";
    if (wrong != 0 || missing != 0) begin
      note = $sformatf("%0d reads at wrong addresses (first %s), %0d expected reads missing", wrong,
                       first_wrong, missing);
    end
    return wrong + missing;
  endfunction

  // reads named in the case, told apart from a read at a power-of-two distance
  typedef struct {
    int key;
    int plane;
    int row;
  } watch_t;

  function automatic void check_watch(string name, ivr_tb_config cfg, watch_t watch);
    logic [39:0] address;
    int length;
    string what;
    string found;
    int column;
    int line_row;
    column = watch.key / 1024;
    line_row = watch.key % 1024;
    if (watch.plane == 0) begin
      address = cfg.luma_base + 40'(8 * line_row + watch.row) * 40'(cfg.luma_stride) + 40'(64 * column);
      length = 3;
    end else begin
      address = (watch.plane == 1 ? cfg.cb_base : cfg.cr_base)
              + 40'(4 * line_row + watch.row) * 40'(cfg.chroma_stride) + 40'(32 * column);
      length = 1;
    end
    what = $sformatf("%s %s row %0d", line_text(watch.key),
                     watch.plane == 0 ? "luma" : watch.plane == 1 ? "Cb" : "Cr", watch.row);
    foreach (read_address[i]) begin
      if (read_address[i] == address && read_length[i] == length) begin
        $display("stride_reads: %s: %s read at %h as it should", name, what, address);
        return;
      end
    end
    found = "";
    foreach (read_address[i]) begin
      if (read_length[i] == length && found == ""
          && power_text(distance(address, read_address[i])) != "") begin
        found = $sformatf(", read at %h instead, %s by %h%s", read_address[i],
                          read_address[i] < address ? "below" : "above", distance(address, read_address[i]),
                          power_text(distance(address, read_address[i])));
      end
    end
    fail($sformatf("%s: %s never read at %h%s", name, what, address, found));
  endfunction

  function automatic void clear_reads();
    read_address.delete();
    read_length.delete();
    expected_count.delete();
    expected_name.delete();
    expected_line.delete();
    expected_index.delete();
  endfunction

  `include "directed_apb.svh"

  task automatic program_set(ivr_tb_config cfg);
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

  // every layer reports the given CTU rows of picture tag 0
  task automatic report(int rows);
    @(posedge core_clk);
    source_prog_valid <= 3'b111;
    source_prog_picture <= '0;
    source_prog_row <= {3{6'(rows)}};
  endtask

  // tiles
  int next_uid = 1;

  function automatic ivr_tb_tile new_tile(int tile_x, int tile_y);
    ivr_tb_tile tile;
    tile = new(next_uid);
    next_uid++;
    tile.tile_x = tile_x;
    tile.tile_y = tile_y;
    tile.layer = $urandom_range(0, 2);
    tile.picture = 0;
    tile.count = 1;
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

  // One case is a configuration and its tiles. The core is idle before the commit, so the new
  // set empties the cache and every line is read for this case alone.
  task automatic run_case(string name, ivr_tb_config cfg, ivr_tb_tile tiles [$],
                         watch_t watches [$] = {});
    bit lines [int];
    bit timed_out;
    int wrong_tiles;
    int failures_before;
    int notes_before;
    string note;
    string tiles_text;
    failures_before = failures;
    notes_before = failure_notes.size();
    tiles_text = "";
    foreach (tiles[i]) tiles_text = {tiles_text, i == 0 ? "" : "; ", tiles[i].describe()};
    $display("stride_reads: %s, %s, %s", name, cfg.describe(), tiles_text);

    report(cfg.ctu_rows());
    program_set(cfg);
    wait_config();
    clear_reads();
    foreach (tiles[i]) begin
      ivr_tb_model::expect_tile(tiles[i], cfg);
      foreach (tiles[i].needed[key]) lines[key] = 1'b1;
    end
    foreach (lines[key]) expect_line(cfg, key);

    run_tiles(tiles, name, timed_out, wrong_tiles);
    if (!timed_out) wait_reads_drained();
    foreach (watches[i]) check_watch(name, cfg, watches[i]);
    if (check_reads(name, note) != 0) failure_notes.push_back($sformatf("%s: %s", name, note));
    if (wrong_tiles != 0) begin
      failure_notes.push_back($sformatf("%s: residuals of %0d of %0d tiles differ from the reference",
                                        name, wrong_tiles, tiles.size()));
    end
    if (timed_out) failure_notes.push_back($sformatf("%s: tiles unfinished", name));
    if (failures != failures_before && failure_notes.size() == notes_before) begin
      failure_notes.push_back($sformatf("%s: see the errors above", name));
    end
  endtask

  function automatic ivr_tb_config fixed_config(int width, int height, logic [39:0] luma_base,
                                                logic [39:0] cb_base, logic [39:0] cr_base,
                                                int luma_stride, int chroma_stride);
    ivr_tb_config cfg;
    cfg = new(width, height);
    cfg.luma_base = luma_base;
    cfg.cb_base = cb_base;
    cfg.cr_base = cr_base;
    cfg.luma_stride = luma_stride;
    cfg.chroma_stride = chroma_stride;
    return cfg;
  endfunction

  function automatic void set_candidate(ivr_tb_tile tile, int candidate, int dvx, int dvy);
    tile.dvx[candidate] = dvx;
    tile.dvy[candidate] = dvy;
    if (candidate + 1 > tile.count) tile.count = candidate + 1;
  endfunction

  // a tile in every tile row, so that every line row is read
  function automatic void every_row(ivr_tb_config cfg, ref ivr_tb_tile tiles [$]);
    ivr_tb_tile tile;
    for (int ty = 0; ty < cfg.ctu_rows(); ty++) begin
      tile = new_tile($urandom_range(0, cfg.line_columns() - 1), ty);
      set_candidate(tile, 0, int'($urandom_range(0, 96)) - 48, int'($urandom_range(0, 32)) - 16);
      tiles.push_back(tile);
    end
  endfunction

  // run
  initial begin
    int seed;
    real limit_ns;
    ivr_tb_config cfg;
    ivr_tb_tile tiles [$];
    ivr_tb_tile tile;
    watch_t watches [$];
    int columns;
    int stride_span;
    logic [39:0] start;
    string verdict;

    seed = 1;
    limit_ns = 1.0e6;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    void'($urandom(seed));
    memory.latency = 24;
    memory.jitter = 8;

    fork
      begin
        #(limit_ns);
        $error("watchdog");
        $display("stride_reads: FAIL, run still going after %0.0f ns", limit_ns);
        $finish;
      end
    join_none

    $display("stride_reads: seed %0d, core_clk %0.4f ns", seed, core_period_ns);

    // power-up, both resets together
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // The first read of line (0, 7) is at LUMA_BASE + 56 x 0xC000 = 0x10_002A_0000.
    cfg = fixed_config(64, 128, 40'h10_0000_0000, 40'h10_0060_0000, 40'h10_0060_1000, 'hc000, 'h40);
    tiles.delete();
    tile = new_tile(0, 1);
    tile.layer = 0;
    set_candidate(tile, 0, 0, 0);
    tiles.push_back(tile);
    watches.delete();
    watches.push_back('{ivr_tb_model::line_key(0, 7), 0, 0});
    run_case("luma stride 0xC000", cfg, tiles, watches);

    // Line (1, 42) and Cb row 20 need the top bits of the largest strides.
    cfg = fixed_config(192, 368, 40'h20_0000_0000, 40'h20_0200_0000, 40'h20_0300_0000, 'hffc0, 'hffe0);
    tiles.delete();
    tile = new_tile(1, 5);
    set_candidate(tile, 0, 0, 0);
    tiles.push_back(tile);
    tile = new_tile(0, 0);
    set_candidate(tile, 0, 0, 0);
    tiles.push_back(tile);
    every_row(cfg, tiles);
    watches.delete();
    watches.push_back('{ivr_tb_model::line_key(1, 42), 0, 0});
    watches.push_back('{ivr_tb_model::line_key(0, 5), 1, 0});
    run_case("strides 0xFFC0 and 0xFFE0", cfg, tiles, watches);

    // the largest strides that the unmended row offsets held
    cfg = fixed_config(128, 256, 40'h30_0000_0000, 40'h30_0100_0000, 40'hff_ffff_c000, 'h8000, 'h8000);
    tiles.delete();
    every_row(cfg, tiles);
    run_case("strides 0x8000, Cr plane across 2^40", cfg, tiles);

    // the luma plane runs across 2^40 at row 21
    cfg = fixed_config(128, 192, 40'hff_fff0_0000, 40'h00_0100_0000, 40'h00_0200_0000, 'hc000, 'hc000);
    tiles.delete();
    every_row(cfg, tiles);
    run_case("luma plane across 2^40", cfg, tiles);

    // random size, strides and bases, planes one after the other modulo 2^40
    cfg = new(8 * $urandom_range(8, 64), 8 * $urandom_range(8, 64));
    columns = cfg.line_columns();
    stride_span = ('hffc0 - 64 * columns) / 64;
    cfg.luma_stride = 'hffc0 - 64 * int'($urandom_range(0, stride_span / 4));
    cfg.chroma_stride = 'hffe0 - 32 * int'($urandom_range(0, stride_span / 2));
    start = {8'($urandom_range(0, 255)), 26'($urandom), 6'h0};
    if ($urandom_range(0, 1) != 0) start = 40'h0 - 40'(cfg.luma_stride) * 40'($urandom_range(1, cfg.height));
    cfg.luma_base = start;
    cfg.cb_base = cfg.luma_base + 40'(cfg.luma_stride) * 40'(cfg.height)
                + 40'(64 * $urandom_range(0, 16));
    cfg.cr_base = cfg.cb_base + 40'(cfg.chroma_stride) * 40'(cfg.height / 2)
                + 40'(32 * $urandom_range(0, 16));
    tiles.delete();
    every_row(cfg, tiles);
    run_case("random geometry", cfg, tiles);

    if (failures == 0) begin
      $display("stride_reads: PASS, every read at the Interface's address for strides up to 0xFFC0 and 0xFFE0 and across 2^40, residuals as the reference");
    end else begin
      verdict = "";
      foreach (failure_notes[i]) verdict = {verdict, i == 0 ? "" : "; ", failure_notes[i]};
      if (verdict == "") verdict = "see the errors above";
      $error("%0d errors", failures);
      $display("stride_reads: FAIL, %0d errors: %s", failures, verdict);
    end
    $finish;
  end

endmodule
