module ivr_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ivr_tb_pkg::*;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] COMMIT_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] PIC_SIZE_ADDRESS = 12'h010;
  localparam logic [11:0] LUMA_BASE_LO_ADDRESS = 12'h014;
  localparam logic [11:0] LUMA_BASE_HI_ADDRESS = 12'h018;
  localparam logic [11:0] CB_BASE_LO_ADDRESS = 12'h01c;
  localparam logic [11:0] CB_BASE_HI_ADDRESS = 12'h020;
  localparam logic [11:0] CR_BASE_LO_ADDRESS = 12'h024;
  localparam logic [11:0] CR_BASE_HI_ADDRESS = 12'h028;
  localparam logic [11:0] STRIDE_ADDRESS = 12'h02c;
  localparam logic [31:0] ID_VALUE = 32'h4956_5201;

  localparam int CORE_IN_RESET = 0;
  localparam int COMMIT_PENDING = 1;
  localparam int CONFIG_VALID = 2;
  localparam int BUSY = 3;
  localparam int AXI_ERROR = 4;
  localparam int STREAM_ERROR = 5;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam real APB_PERIOD_NS = 5.0;
  localparam int GRANT_TO_AR_CYCLES = 10;
  localparam int RREADY_LOW_LIMIT = 78;
  localparam int HOLD_SEEN_CYCLES = 16;

  // clocks
  real core_period_ns = 0.88889;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  bit core_clock_stopped = 1'b0;

  // a stopped core clock stays low
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      if (core_clk || !core_clock_stopped) core_clk = ~core_clk;
    end
  end

  // odd offset keeps the two clocks from sharing edges
  initial begin
    #1.337;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // ports
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic [2:0] prog_valid = '0;
  logic [17:0] prog_row = '0;
  logic [5:0] prog_picture = '0;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [3:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [3:0] m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic cur_tvalid = 1'b0;
  logic cur_tready;
  logic [127:0] cur_tdata = '0;
  logic cur_tlast = 1'b0;
  logic res_tvalid;
  logic res_tready = 1'b0;
  logic [127:0] res_tdata;
  logic [18:0] res_tuser;
  logic res_tlast;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Inputs change a little after the edge that launched them, so neither Verilator's early
  // resumption of waiting processes nor a zero-delay clock tree in a netlist can race them.
  localparam real INPUT_DELAY_NS = 0.1;

  wire [2:0] pin_prog_valid;
  wire [17:0] pin_prog_row;
  wire [5:0] pin_prog_picture;
  wire pin_arready;
  wire pin_rvalid;
  wire [3:0] pin_rid;
  wire [127:0] pin_rdata;
  wire [1:0] pin_rresp;
  wire pin_rlast;
  wire pin_cmd_valid;
  wire [127:0] pin_cmd_data;
  wire pin_cur_tvalid;
  wire [127:0] pin_cur_tdata;
  wire pin_cur_tlast;
  wire pin_res_tready;
  wire pin_psel;
  wire pin_penable;
  wire pin_pwrite;
  wire [11:0] pin_paddr;
  wire [31:0] pin_pwdata;
  wire pin_scan_en;
  wire [7:0] pin_scan_in;

  assign #(INPUT_DELAY_NS) pin_prog_valid = prog_valid;
  assign #(INPUT_DELAY_NS) pin_prog_row = prog_row;
  assign #(INPUT_DELAY_NS) pin_prog_picture = prog_picture;
  assign #(INPUT_DELAY_NS) pin_arready = m_axi_arready;
  assign #(INPUT_DELAY_NS) pin_rvalid = m_axi_rvalid;
  assign #(INPUT_DELAY_NS) pin_rid = m_axi_rid;
  assign #(INPUT_DELAY_NS) pin_rdata = m_axi_rdata;
  assign #(INPUT_DELAY_NS) pin_rresp = m_axi_rresp;
  assign #(INPUT_DELAY_NS) pin_rlast = m_axi_rlast;
  assign #(INPUT_DELAY_NS) pin_cmd_valid = cmd_valid;
  assign #(INPUT_DELAY_NS) pin_cmd_data = cmd_data;
  assign #(INPUT_DELAY_NS) pin_cur_tvalid = cur_tvalid;
  assign #(INPUT_DELAY_NS) pin_cur_tdata = cur_tdata;
  assign #(INPUT_DELAY_NS) pin_cur_tlast = cur_tlast;
  assign #(INPUT_DELAY_NS) pin_res_tready = res_tready;
  assign #(INPUT_DELAY_NS) pin_psel = apb_psel;
  assign #(INPUT_DELAY_NS) pin_penable = apb_penable;
  assign #(INPUT_DELAY_NS) pin_pwrite = apb_pwrite;
  assign #(INPUT_DELAY_NS) pin_paddr = apb_paddr;
  assign #(INPUT_DELAY_NS) pin_pwdata = apb_pwdata;
  assign #(INPUT_DELAY_NS) pin_scan_en = scan_en;
  assign #(INPUT_DELAY_NS) pin_scan_in = scan_in;

  ivr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .prog_valid    (pin_prog_valid),
    .prog_row      (pin_prog_row),
    .prog_picture  (pin_prog_picture),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (pin_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (pin_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (pin_rid),
    .m_axi_rdata   (pin_rdata),
    .m_axi_rresp   (pin_rresp),
    .m_axi_rlast   (pin_rlast),
    .cmd_valid     (pin_cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (pin_cmd_data),
    .cur_tvalid    (pin_cur_tvalid),
    .cur_tready    (cur_tready),
    .cur_tdata     (pin_cur_tdata),
    .cur_tlast     (pin_cur_tlast),
    .res_tvalid    (res_tvalid),
    .res_tready    (pin_res_tready),
    .res_tdata     (res_tdata),
    .res_tuser     (res_tuser),
    .res_tlast     (res_tlast),
    .apb_psel      (pin_psel),
    .apb_penable   (pin_penable),
    .apb_pwrite    (pin_pwrite),
    .apb_paddr     (pin_paddr),
    .apb_pwdata    (pin_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (pin_scan_en),
    .scan_in       (pin_scan_in),
    .scan_out      (scan_out)
  );

  ivr_tb_axi_slave memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  // run state
  string test_name = "workload";
  int error_count = 0;
  longint cycle = 0;
  bit core_checks = 1'b0;
  bit apb_checks = 1'b0;
  bit finishing = 1'b0;

  function automatic bit chance(int percent);
    return int'($urandom_range(0, 99)) < percent;
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 30) $display("ERROR %0.3f ns %s: %s", $realtime, test_name, text);
  endfunction

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    if (error_count != 0) $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else $display("BENCH PASS");
    $finish;
  endtask

  realtime last_core_edge = 0.0;
  realtime previous_core_edge = 0.0;
  realtime last_apb_edge = 0.0;

  always @(posedge apb_clk) last_apb_edge = $realtime;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    previous_core_edge = last_core_edge;
    last_core_edge = $realtime;
    if (error_count >= 30) finish_run();
  end

  // tiles of the current traffic, in command order: those below cmd_index are accepted, and the
  // current view streams from stream_index
  ivr_tb_tile tiles [$];
  int cmd_index = 0;
  int stream_index = 0;
  int stream_beat = 0;
  int next_uid = 1;
  int tiles_done = 0;
  longint done_first [$];
  longint done_last [$];
  int done_count [$];
  longint last_activity = 0;

  // what the core must hold for the next tile it accepts
  ivr_tb_config expected_config;
  bit config_expected = 1'b0;
  bit hold_check = 1'b0;
  realtime accept_after = 0.0;

  ivr_tb_config fallback_config = new(64, 64);

  // what the APB side holds
  ivr_tb_config committed_config;
  bit committed_valid = 1'b0;

  // traffic knobs
  bit cmd_gate = 1'b0;
  bit cur_gate = 1'b0;
  bit cmd_hold_in_reset = 1'b0;
  int cmd_gap_percent = 0;
  int cur_gap_percent = 0;
  int res_ready_percent = 100;

  function automatic ivr_tb_tile new_tile();
    ivr_tb_tile tile;
    tile = new(next_uid);
    next_uid++;
    return tile;
  endfunction

  function automatic bit old_tiles_outstanding();
    for (int i = 0; i < cmd_index && i < tiles.size(); i++) begin
      if (tiles[i].config_set != expected_config) return 1'b1;
    end
    return 1'b0;
  endfunction

  // command source
  task automatic accept_command();
    ivr_tb_tile tile;
    if (cmd_index >= tiles.size()) begin
      fail("command accepted that the bench never presented");
      return;
    end
    tile = tiles[cmd_index];
    if (!config_expected || expected_config == null) begin
      fail($sformatf("%s accepted while the core can hold no configuration", tile.describe()));
    end
    if ($realtime < accept_after) begin
      fail($sformatf("%s accepted %0.3f ns after core reset, before a configuration handshake",
                     tile.describe(), $realtime - (accept_after - APB_PERIOD_NS - 4 * core_period_ns)));
    end
    if (hold_check && old_tiles_outstanding()) begin
      fail($sformatf("%s accepted before the tiles queued ahead of a commit finished",
                     tile.describe()));
    end
    tile.accept_cycle = cycle;
    ivr_tb_model::expect_tile(tile, expected_config != null ? expected_config : fallback_config);
    cmd_index++;
    last_activity = cycle;
  endtask

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      if (!cmd_hold_in_reset) begin
        cmd_valid <= 1'b0;
        cmd_data <= {4{$urandom}};
      end else if (!cmd_valid && !cmd_gate && cmd_index < tiles.size()) begin
        cmd_valid <= 1'b1;
        cmd_data <= tiles[cmd_index].command_word();
      end
    end else begin
      if (pin_cmd_valid && cmd_ready) accept_command();
      if (!pin_cmd_valid || cmd_ready) begin
        if (!cmd_gate && cmd_index < tiles.size() && !chance(cmd_gap_percent)) begin
          cmd_valid <= 1'b1;
          cmd_data <= tiles[cmd_index].command_word();
        end else begin
          cmd_valid <= 1'b0;
          cmd_data <= {4{$urandom}};
        end
      end
    end
  end

  // current-view source
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cur_tvalid <= 1'b0;
      cur_tlast <= 1'b0;
    end else begin
      if (pin_cur_tvalid && cur_tready) begin
        stream_beat++;
        if (stream_beat == STREAM_BEATS) begin
          stream_beat = 0;
          stream_index++;
        end
      end
      if (!pin_cur_tvalid || cur_tready) begin
        if (!cur_gate && stream_index < tiles.size() && !chance(cur_gap_percent)) begin
          cur_tvalid <= 1'b1;
          cur_tdata <= tiles[stream_index].stream_word(stream_beat);
          cur_tlast <= stream_beat + 1 == tiles[stream_index].tlast_beat;
        end else begin
          cur_tvalid <= 1'b0;
          cur_tdata <= {4{$urandom}};
          cur_tlast <= 1'($urandom);
        end
      end
    end
  end

  // residual sink and scoreboard
  task automatic check_beat();
    ivr_tb_tile tile;
    beat_t expected;
    int index;
    int candidate;
    int plane;
    string where;
    last_activity = cycle;
    if (cmd_index == 0 || tiles.size() == 0) begin
      fail($sformatf("residual beat with no tile accepted (tuser %h)", res_tuser));
      return;
    end
    tile = tiles[0];
    index = tile.beats_out;
    expected = tile.beats[index];
    if (index == 0) tile.first_beat_cycle = cycle;
    if (res_tdata !== expected.data || res_tuser !== expected.user || res_tlast !== expected.last) begin
      candidate = int'(expected.user[2:1]);
      plane = int'(expected.user[4:3]);
      where = $sformatf("%s beat %0d (candidate %0d plane %0d row %0d of its strip)",
                        tile.describe(), index, candidate, plane,
                        plane == 0 ? index % 96 : (index % 96) - 64);
      if (res_tuser !== expected.user) begin
        fail($sformatf("%s tuser %h, expected %h", where, res_tuser, expected.user));
      end
      if (res_tlast !== expected.last) begin
        fail($sformatf("%s tlast %b, expected %b", where, res_tlast, expected.last));
      end
      if (res_tdata !== expected.data) begin
        fail($sformatf("%s residuals %h, expected %h", where, res_tdata, expected.data));
      end
    end
    tile.beats_out++;
    if (tile.beats_out == tile.beats.size()) begin
      tile.last_beat_cycle = cycle;
      done_first.push_back(tile.first_beat_cycle);
      done_last.push_back(tile.last_beat_cycle);
      done_count.push_back(tile.count);
      tiles_done++;
      if (stream_index == 0) fail($sformatf("%s finished before its current view was sent",
                                            tile.describe()));
      void'(tiles.pop_front());
      cmd_index--;
      if (stream_index > 0) stream_index--;
    end
  endtask

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_tready <= chance(res_ready_percent);
    end else begin
      if (core_checks && res_tvalid && pin_res_tready) check_beat();
      res_tready <= chance(res_ready_percent);
    end
  end

  // progress reports as the core may have sampled them since its reset
  // A report sampled at one edge may grant a read that starts after the next edge, so the
  // reads checked at an edge are judged on the reports up to two edges before.
  logic [26:0] report_sampled;
  bit report_held = 1'b0;
  int progress_max [3][4];
  bit progress_seen [3][4];
  int progress_tag [3];

  function automatic void clear_progress();
    report_held = 1'b0;
    for (int layer = 0; layer < 3; layer++) begin
      progress_tag[layer] = -1;
      for (int tag = 0; tag < 4; tag++) begin
        progress_max[layer][tag] = -1;
        progress_seen[layer][tag] = 1'b0;
      end
    end
  endfunction

  initial clear_progress();

  function automatic void sample_progress();
    int tag;
    int rows;
    logic [26:0] report;
    report = report_sampled;
    report_sampled = {pin_prog_valid, pin_prog_picture, pin_prog_row};
    if (!report_held) begin
      report_held = 1'b1;
      return;
    end
    for (int layer = 0; layer < 3; layer++) begin
      if (report[24 + layer]) begin
        tag = int'(report[18 + 2*layer +: 2]);
        rows = int'(report[6*layer +: 6]);
        if (progress_tag[layer] != tag) begin
          progress_max[layer][(tag + 1) % 4] = -1;
          progress_seen[layer][(tag + 1) % 4] = 1'b0;
          progress_max[layer][(tag + 2) % 4] = -1;
          progress_seen[layer][(tag + 2) % 4] = 1'b0;
          progress_tag[layer] = tag;
        end
        progress_seen[layer][tag] = 1'b1;
        if (rows > progress_max[layer][tag]) progress_max[layer][tag] = rows;
      end
    end
  endfunction

  function automatic bit granted(int layer, int picture, int ctu_row);
    return progress_max[layer][picture] > ctu_row || progress_seen[layer][(picture + 1) % 4];
  endfunction

  // read channels
  bit id_busy [16];
  int outstanding_reads = 0;
  bit refetch_check = 1'b0;
  bit fetched [longint];
  int refetches = 0;
  int ar_count = 0;
  int rready_low_run = 0;
  int rready_low_longest = 0;
  bit ar_stalled = 1'b0;
  logic [55:0] ar_held;
  bit res_stalled = 1'b0;
  logic [147:0] res_held;

  function automatic void clear_reads();
    for (int id = 0; id < 16; id++) id_busy[id] = 1'b0;
    outstanding_reads = 0;
    rready_low_run = 0;
    ar_stalled = 1'b0;
    res_stalled = 1'b0;
  endfunction

  initial clear_reads();

  // A flag set inside a loop that holds a class-method call comes out of the loop with its old
  // value in Verilator 5.046, so each tile's verdict goes into a queue instead.
  function automatic void check_ar();
    ivr_tb_tile tile;
    int plane;
    int row;
    int column;
    int line_row;
    bit verdicts [$];
    bit allowed;
    for (int i = 0; i < cmd_index && i < tiles.size(); i++) begin
      tile = tiles[i];
      tile.config_set.decode(m_axi_araddr, int'(m_axi_arlen), plane, row, column);
      line_row = plane == 0 ? row / 8 : row / 4;
      if (plane >= 0 && tile.needed.exists(ivr_tb_model::line_key(column, line_row))) begin
        verdicts.push_back(granted(tile.layer_read(), tile.picture, line_row / 8));
      end
    end
    allowed = 1'b0;
    foreach (verdicts[k]) allowed |= verdicts[k];
    if (verdicts.size() == 0) begin
      fail($sformatf("AR %h len %0d id %0d is no row of a line that a queued tile needs",
                     m_axi_araddr, m_axi_arlen, m_axi_arid));
    end else if (!allowed) begin
      fail($sformatf("AR %h id %0d issued before progress reports covered its CTU row",
                     m_axi_araddr, m_axi_arid));
    end
    if (id_busy[m_axi_arid]) fail($sformatf("AR id %0d reused while outstanding", m_axi_arid));
    if (fetched.exists(longint'(m_axi_araddr))) begin
      refetches++;
      if (refetch_check) fail($sformatf("AR %h fetched again within the stated spread", m_axi_araddr));
    end
    fetched[longint'(m_axi_araddr)] = 1'b1;
  endfunction

  function automatic void check_handshakes_low(string when);
    if (cmd_ready !== 1'b0 || cur_tready !== 1'b0 || res_tvalid !== 1'b0 ||
        m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0) begin
      fail($sformatf("core handshake outputs not low %s: cmd_ready %b cur_tready %b res_tvalid %b arvalid %b rready %b",
                     when, cmd_ready, cur_tready, res_tvalid, m_axi_arvalid, m_axi_rready));
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_checks) check_handshakes_low("during core reset");
    end else if (core_checks) begin
      // address channel
      if (ar_stalled && (m_axi_arvalid !== 1'b1 ||
          {m_axi_arid, m_axi_araddr, m_axi_arlen} !== ar_held)) begin
        fail("AR withdrawn or changed before arready");
      end
      if (m_axi_arvalid === 1'b1) begin
        if (m_axi_arsize !== 3'd4) fail($sformatf("arsize %0d", m_axi_arsize));
        if (m_axi_arburst !== 2'b01) fail($sformatf("arburst %0d", m_axi_arburst));
        if (m_axi_arlen !== 8'd3 && m_axi_arlen !== 8'd1) fail($sformatf("arlen %0d", m_axi_arlen));
      end
      ar_stalled = m_axi_arvalid === 1'b1 && pin_arready !== 1'b1;
      ar_held = {m_axi_arid, m_axi_araddr, m_axi_arlen};
      if (m_axi_arvalid === 1'b1 && pin_arready === 1'b1) begin
        check_ar();
        id_busy[m_axi_arid] = 1'b1;
        outstanding_reads++;
        ar_count++;
        last_activity = cycle;
      end

      // read data channel
      if (pin_rvalid && m_axi_rready === 1'b1 && pin_rlast) begin
        id_busy[pin_rid] = 1'b0;
        outstanding_reads--;
      end
      if (pin_rvalid && m_axi_rready !== 1'b1) begin
        rready_low_run++;
        if (rready_low_run > rready_low_longest) rready_low_longest = rready_low_run;
        if (rready_low_run == RREADY_LOW_LIMIT + 1) begin
          fail($sformatf("rready low for more than %0d cycles with a beat waiting",
                         RREADY_LOW_LIMIT));
        end
      end else begin
        rready_low_run = 0;
      end

      // residual stream
      if (res_stalled && (res_tvalid !== 1'b1 || {res_tdata, res_tuser, res_tlast} !== res_held)) begin
        fail("residual beat withdrawn or changed before res_tready");
      end
      res_stalled = res_tvalid === 1'b1 && pin_res_tready !== 1'b1;
      res_held = {res_tdata, res_tuser, res_tlast};
      if (res_tvalid === 1'b1 && res_tuser[0] !== 1'b1 && res_tuser[18:5] !== '0) begin
        fail($sformatf("tuser %h carries a SAD on a row that ends no block", res_tuser));
      end

      // unknown values on control outputs
      if ($isunknown({cmd_ready, cur_tready, res_tvalid, m_axi_arvalid, m_axi_rready})) begin
        fail("unknown value on a core handshake output");
      end

      if (hold_check && old_tiles_outstanding() && cmd_ready === 1'b1) begin
        fail("cmd_ready high while tiles queued ahead of a commit are unfinished");
      end

      sample_progress();
    end
  end

  // the SoC resets every partner of the core interfaces with it
  always @(negedge core_rst_n) begin
    if (core_checks) begin
      while (cmd_index > 0 && tiles.size() != 0) begin
        void'(tiles.pop_front());
        cmd_index--;
      end
      cmd_index = 0;
      stream_index = 0;
      stream_beat = 0;
      clear_reads();
      clear_progress();
      fetched.delete();
      refetches = 0;
      hold_check = 1'b0;
      config_expected = committed_valid;
      expected_config = committed_config;
      #0.01;
      check_handshakes_low("at the instant of core reset");
    end
  end

  always @(posedge core_rst_n) begin
    accept_after = $realtime + APB_PERIOD_NS + 4 * core_period_ns;
  end

  // APB master
  bit apb_lock = 1'b0;
  bit apb_aborted = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error,
                            input bit immediate = 1'b0);
    int waited;
    while (apb_lock) @(posedge apb_clk);
    apb_lock = 1'b1;
    apb_aborted = 1'b0;
    if (immediate) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
    end else begin
      @(posedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
    end
    @(posedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited == 40) fail($sformatf("APB access to %h waits for pready", address));
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit immediate = 1'b0);
    logic [31:0] read_data;
    bit slave_error;
    apb_access(1'b1, address, data, read_data, slave_error, immediate);
    if (!apb_aborted && slave_error !== 1'b0) fail($sformatf("pslverr on write of %h", address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit immediate = 1'b0);
    bit slave_error;
    apb_access(1'b0, address, 32'h0, data, slave_error, immediate);
    if (!apb_aborted && slave_error !== 1'b0) fail($sformatf("pslverr on read of %h", address));
    if (!apb_aborted && $isunknown(data)) fail($sformatf("unknown read data from %h", address));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS_ADDRESS, status);
    if (status[31:6] !== '0) fail($sformatf("STATUS %h has unused bits set", status));
  endtask

  task automatic expect_status(int bit_index, logic value, string when);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] !== value) begin
      fail($sformatf("STATUS %h: bit %0d should be %b %s", status, bit_index, value, when));
    end
  endtask

  always @(posedge apb_clk) begin
    if (!apb_rst_n && apb_checks && apb_pready !== 1'b0) fail("pready high during APB reset");
  end

  always @(negedge apb_rst_n) begin
    if (apb_checks) begin
      #0.01;
      if (apb_pready !== 1'b0) fail("pready not low at the instant of APB reset");
    end
  end

  // background status reads, each bit in status_mask must read as in status_value
  bit poll_enable = 1'b0;
  logic [31:0] status_mask = '0;
  logic [31:0] status_value = '0;
  int polls = 0;

  initial begin
    logic [31:0] data;
    forever begin
      wait (poll_enable);
      repeat ($urandom_range(5, 40)) @(posedge apb_clk);
      if (poll_enable && apb_rst_n && chance(20)) begin
        apb_read(ID_ADDRESS, data);
        if (!apb_aborted && data !== ID_VALUE) fail($sformatf("ID reads %h", data));
        polls++;
      end else if (poll_enable && apb_rst_n) begin
        read_status(data);
        if (!apb_aborted && poll_enable && (data & status_mask) !== (status_value & status_mask)) begin
          fail($sformatf("STATUS reads %h, expected %h under mask %h", data, status_value,
                         status_mask));
        end
        polls++;
      end
    end
  end

  // resets, held for a number of rising edges and released between edges
  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    #(core_period_ns * $urandom_range(5, 95) / 100.0);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * $urandom_range(10, 40) / 100.0);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles = APB_RESET_CYCLES);
    #(APB_PERIOD_NS * $urandom_range(5, 95) / 100.0);
    apb_rst_n = 1'b0;
    reset_apb_model();
    repeat (cycles) @(posedge apb_clk);
    #(APB_PERIOD_NS * $urandom_range(10, 40) / 100.0);
    apb_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    #(core_period_ns * $urandom_range(5, 95) / 100.0);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    reset_apb_model();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(core_period_ns * $urandom_range(10, 40) / 100.0);
        core_rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        #(APB_PERIOD_NS * $urandom_range(10, 40) / 100.0);
        apb_rst_n = 1'b1;
      end
    join
  endtask

  function automatic void reset_apb_model();
    committed_valid = 1'b0;
    committed_config = null;
  endfunction

  // configuration
  task automatic program_config(ivr_tb_config cfg);
    apb_write(PIC_SIZE_ADDRESS, {3'b0, 13'(cfg.height), 3'b0, 13'(cfg.width)});
    apb_write(LUMA_BASE_LO_ADDRESS, cfg.luma_base[31:0]);
    apb_write(LUMA_BASE_HI_ADDRESS, {24'h0, cfg.luma_base[39:32]});
    apb_write(CB_BASE_LO_ADDRESS, cfg.cb_base[31:0]);
    apb_write(CB_BASE_HI_ADDRESS, {24'h0, cfg.cb_base[39:32]});
    apb_write(CR_BASE_LO_ADDRESS, cfg.cr_base[31:0]);
    apb_write(CR_BASE_HI_ADDRESS, {24'h0, cfg.cr_base[39:32]});
    apb_write(STRIDE_ADDRESS, {16'(cfg.chroma_stride), 16'(cfg.luma_stride)});
  endtask

  task automatic wait_no_presented_command();
    cmd_gate = 1'b1;
    while (pin_cmd_valid) @(posedge core_clk);
  endtask

  // Commands stop before the commit and start again once the core must have seen it, because a
  // command taken in the crossing delay may carry either set.
  task automatic commit(ivr_tb_config cfg, bit reopen = 1'b1);
    wait_no_presented_command();
    apb_write(COMMIT_ADDRESS, $urandom);
    committed_config = cfg;
    committed_valid = 1'b1;
    repeat (HOLD_SEEN_CYCLES) @(posedge core_clk);
    expected_config = cfg;
    config_expected = 1'b1;
    hold_check = 1'b1;
    if (reopen) cmd_gate = 1'b0;
  endtask

  task automatic wait_config(int limit = 4000);
    logic [31:0] status;
    int tries;
    tries = 0;
    forever begin
      read_status(status);
      if (status[CONFIG_VALID] === 1'b1 && status[COMMIT_PENDING] === 1'b0) break;
      tries++;
      if (tries == limit) begin
        fail($sformatf("core takes no configuration, STATUS %h", status));
        break;
      end
    end
  endtask

  // a core without a configuration takes nothing before this one, so a presented command may stay
  task automatic configure_empty_core(ivr_tb_config cfg);
    program_config(cfg);
    apb_write(COMMIT_ADDRESS, $urandom);
    committed_config = cfg;
    committed_valid = 1'b1;
    expected_config = cfg;
    config_expected = 1'b1;
    wait_config();
  endtask

  task automatic apply_config(ivr_tb_config cfg);
    wait_no_presented_command();
    program_config(cfg);
    commit(cfg);
    wait_config();
  endtask

  // progress
  task automatic set_progress(int layer, bit valid, int picture, int rows);
    @(posedge core_clk);
    prog_valid[layer] = valid;
    prog_picture[2*layer +: 2] = 2'(picture);
    prog_row[6*layer +: 6] = 6'(rows);
  endtask

  task automatic set_all_progress(int picture, int rows);
    @(posedge core_clk);
    prog_valid = 3'b111;
    prog_picture = {3{2'(picture)}};
    prog_row = {3{6'(rows)}};
  endtask

  task automatic wait_read_channel_free();
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge core_clk);
      quiet = outstanding_reads != 0 || m_axi_arvalid === 1'b1 ? 0 : quiet + 1;
      waited++;
      if (waited == 20000) begin
        fail("reads never drain");
        break;
      end
    end
  endtask

  // a report that releases waiting lines must put an AR out within a few cycles
  task automatic release_expect_ar(int layer, int picture, int rows, string what);
    int edges;
    wait_read_channel_free();
    set_progress(layer, 1'b1, picture, rows);
    edges = 0;
    forever begin
      @(posedge core_clk);
      edges++;
      if (m_axi_arvalid === 1'b1) break;
      if (edges > GRANT_TO_AR_CYCLES) begin
        fail($sformatf("no AR within %0d cycles of the progress report that releases %s",
                       GRANT_TO_AR_CYCLES, what));
        break;
      end
    end
  endtask

  task automatic expect_no_ar(int cycles, string what);
    int ars_before;
    ars_before = ar_count;
    repeat (cycles) @(posedge core_clk);
    if (ar_count != ars_before) fail($sformatf("%0d ARs while %s", ar_count - ars_before, what));
  endtask

  // tiles
  function automatic void add_tile(ivr_tb_tile tile);
    tiles.push_back(tile);
  endfunction

  function automatic ivr_tb_tile spread_tile(int tile_x, int tile_y, int base_x, int base_y,
                                             int count = 4);
    ivr_tb_tile tile;
    int offsets [4];
    int spread;
    tile = new_tile();
    tile.tile_x = tile_x;
    tile.tile_y = tile_y;
    tile.count = count;
    spread = int'($urandom_range(0, 58));
    offsets[0] = 0;
    offsets[1] = spread;
    offsets[2] = int'($urandom_range(0, spread));
    offsets[3] = int'($urandom_range(0, spread));
    for (int c = 0; c < 4; c++) begin
      tile.dvx[c] = 4 * (base_x + offsets[c]) + int'($urandom_range(0, 3));
      tile.dvy[c] = 4 * base_y + int'($urandom_range(0, 3));
    end
    tile.style = pick_style();
    return tile;
  endfunction

  // same position, vectors, layer and picture, with a current view of its own
  function automatic ivr_tb_tile copy_tile(ivr_tb_tile original);
    ivr_tb_tile tile;
    tile = new_tile();
    tile.tile_x = original.tile_x;
    tile.tile_y = original.tile_y;
    tile.layer = original.layer;
    tile.picture = original.picture;
    tile.count = original.count;
    tile.style = original.style;
    for (int c = 0; c < 4; c++) begin
      tile.dvx[c] = original.dvx[c];
      tile.dvy[c] = original.dvy[c];
    end
    return tile;
  endfunction

  function automatic int pick_style();
    int draw;
    draw = int'($urandom_range(0, 99));
    if (draw < 60) return 0;
    if (draw < 75) return 1;
    if (draw < 90) return 2;
    return 3;
  endfunction

  function automatic ivr_tb_tile random_tile(ivr_tb_config cfg, int picture);
    ivr_tb_tile tile;
    int kind;
    tile = new_tile();
    tile.tile_x = int'($urandom_range(0, cfg.line_columns() - 1));
    tile.tile_y = int'($urandom_range(0, cfg.ctu_rows() - 1));
    tile.layer = int'($urandom_range(0, 3));
    tile.picture = picture;
    tile.count = int'($urandom_range(1, 4));
    tile.style = pick_style();
    kind = int'($urandom_range(0, 9));
    for (int c = 0; c < 4; c++) begin
      if (kind < 7) begin
        tile.dvx[c] = int'($urandom_range(0, 320)) - 160;
        tile.dvy[c] = int'($urandom_range(0, 80)) - 40;
      end else if (kind < 9) begin
        tile.dvx[c] = int'($urandom_range(0, 2400)) - 1200;
        tile.dvy[c] = int'($urandom_range(0, 480)) - 240;
      end
    end
    return tile;
  endfunction

  task automatic wait_tiles_done(int limit = 200000);
    longint start;
    start = cycle;
    while (tiles.size() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d tiles unfinished after %0d cycles, first %s with %0d of %0d beats, accepted %0d, streamed %0d",
                       tiles.size(), limit, tiles[0].describe(), tiles[0].beats_out,
                       tiles[0].beats.size(), cmd_index, stream_index));
        break;
      end
    end
  endtask

  // waits for the next n presented commands, counted from the call
  task automatic wait_accepted(int number, int limit = 100000);
    longint start;
    int target;
    start = cycle;
    target = tiles.size() - cmd_index - number;
    while (tiles.size() - cmd_index > target) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d of %0d commands accepted", number - (tiles.size() - cmd_index - target),
                       number));
        break;
      end
    end
  endtask

  task automatic quiet_checks();
    logic [31:0] status;
    repeat (100) @(posedge core_clk);
    if (outstanding_reads != 0) fail($sformatf("%0d reads outstanding when idle", outstanding_reads));
    repeat (4) @(posedge apb_clk);
    read_status(status);
    if (status[BUSY] !== 1'b0 || status[CORE_IN_RESET] !== 1'b0 || status[COMMIT_PENDING] !== 1'b0) begin
      fail($sformatf("STATUS %h when idle", status));
    end
  endtask

  task automatic step(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endtask

  // start of every run: both resets at their minimum length from whatever state the design is in
  task automatic power_up();
    repeat (2) @(posedge core_clk);
    fork
      begin
        @(negedge core_rst_n);
        repeat (3) @(posedge core_clk);
        core_checks = 1'b1;
      end
      begin
        @(negedge apb_rst_n);
        repeat (2) @(posedge apb_clk);
        apb_checks = 1'b1;
      end
      both_resets();
    join
  endtask

  task automatic start(ivr_tb_config cfg, int rows = -1);
    apply_config(cfg);
    set_all_progress(0, rows < 0 ? cfg.ctu_rows() : rows);
  endtask

  // sustained workload at the stated spread
  task automatic test_workload();
    ivr_tb_config cfg;
    int tiles_in_row;
    int latency;
    int offsets [$];
    int first;
    longint span;
    int candidates;
    real mean;
    latency = 40;
    void'($value$plusargs("axi_latency=%d", latency));
    memory.latency = latency;
    cfg = new(1280, 192);
    start(cfg);
    refetch_check = 1'b1;
    tiles_in_row = cfg.line_columns();
    offsets = '{0, 21, 37, 58};
    offsets.shuffle();
    for (int x = 0; x < tiles_in_row; x++) begin
      ivr_tb_tile tile;
      tile = new_tile();
      tile.tile_x = x;
      tile.tile_y = 1;
      tile.count = 4;
      tile.style = pick_style();
      for (int c = 0; c < 4; c++) begin
        tile.dvx[c] = 4 * (offsets[c] - 29) + int'($urandom_range(0, 3));
        tile.dvy[c] = 4 * -5 + int'($urandom_range(0, 3));
      end
      add_tile(tile);
    end
    wait_tiles_done();
    refetch_check = 1'b0;
    quiet_checks();

    first = 2;
    if (done_first.size() == tiles_in_row) begin
      span = done_last[tiles_in_row - 1] - done_first[first] + 1;
      candidates = 0;
      for (int i = first; i < tiles_in_row; i++) candidates += done_count[i];
      mean = real'(span) / real'(candidates);
      for (int i = 0; i < tiles_in_row; i++) begin
        $display("tile %0d: beats from cycle %0d to %0d", i, done_first[i], done_last[i]);
      end
      $display("steady state: %0d cycles for %0d tile-candidates, %0.2f each", span, candidates, mean);
      $display("FIGURE tile_cycles %0d", $rtoi(mean + 0.5));
    end else begin
      fail("workload incomplete, no figure");
    end
  endtask

  // backpressure and random waits on every interface
  int progress_rows [3];
  int progress_picture [3];
  bit progress_walk = 1'b0;

  task automatic walk_progress(ivr_tb_config cfg, int layer, int last_picture);
    repeat ($urandom_range(0, 1500)) @(posedge core_clk);
    progress_picture[layer] = 0;
    progress_rows[layer] = 0;
    while (progress_walk) begin
      set_progress(layer, 1'b1, progress_picture[layer], progress_rows[layer]);
      repeat ($urandom_range(20, 500)) @(posedge core_clk);
      if (progress_rows[layer] < cfg.ctu_rows()) begin
        progress_rows[layer]++;
      end else if (progress_picture[layer] < last_picture) begin
        progress_picture[layer]++;
        progress_rows[layer] = int'($urandom_range(0, 1));
      end
    end
  endtask

  task automatic test_stalls(int seed);
    ivr_tb_config cfg;
    int count;
    if (seed % 2 == 1) cfg = new(320, 192);
    else cfg = new(256, 128);
    cmd_gap_percent = 40;
    cur_gap_percent = 30;
    res_ready_percent = 55;
    memory.ar_ready_percent = 60;
    memory.r_gap_percent = 30;
    memory.latency = 20;
    memory.jitter = 150;
    apply_config(cfg);
    status_mask = 32'h3f;
    status_value = 32'h04 | 32'h08;
    status_mask[BUSY] = 1'b0;
    poll_enable = 1'b1;
    progress_walk = 1'b1;
    for (int layer = 0; layer < 3; layer++) begin
      automatic int l = layer;
      fork
        walk_progress(cfg, l, 1);
      join_none
    end
    count = 12;
    for (int i = 0; i < count; i++) add_tile(random_tile(cfg, i < count / 2 ? 0 : 1));
    wait_tiles_done(400000);
    progress_walk = 1'b0;
    poll_enable = 1'b0;
    while (apb_lock) @(posedge apb_clk);
    quiet_checks();
  endtask

  // progress gating, the report of the next picture overtaking the last tile row, and layers
  task automatic test_progress();
    ivr_tb_config cfg;
    ivr_tb_tile tile;
    ivr_tb_tile ahead;
    memory.latency = 30;
    cfg = new(320, 256);
    apply_config(cfg);

    step("nothing reported");
    tile = spread_tile(1, 1, -10, -6, 2);
    add_tile(tile);
    wait_accepted(1);
    for (int layer = 0; layer < 3; layer++) set_progress(layer, 1'b0, 0, 63);
    expect_no_ar(400, "no layer reports progress, whatever the counts say");
    expect_status(BUSY, 1'b1, "while a tile waits for progress");
    set_progress(0, 1'b1, 0, 0);
    expect_no_ar(200, "layer 0 reports no complete CTU row");
    release_expect_ar(0, 0, 1, "CTU row 0 of layer 0");
    repeat (600) @(posedge core_clk);
    if (tiles.size() == 0) fail("tile finished before CTU row 1 was reported");
    release_expect_ar(0, 0, 2, "CTU row 1 of layer 0");
    wait_tiles_done(20000);

    step("layer 3 read as layer 2, other layers release nothing");
    tile = spread_tile(2, 2, 5, 3, 3);
    tile.layer = 3;
    add_tile(tile);
    tile = spread_tile(3, 1, -20, 0, 1);
    tile.layer = 1;
    add_tile(tile);
    wait_accepted(2);
    expect_no_ar(400, "layers 1 and 2 report nothing");
    release_expect_ar(2, 0, 4, "a layer-3 tile by layer 2");
    wait_read_channel_free();
    expect_no_ar(300, "layer 1 reports nothing");
    release_expect_ar(1, 0, cfg.ctu_rows(), "a layer-1 tile");
    wait_tiles_done(20000);

    step("last tile row of picture 0 released by the report of picture 1");
    set_progress(0, 1'b1, 0, 3);
    tile = spread_tile(2, 3, -4, 2, 4);
    add_tile(tile);
    wait_accepted(1);
    repeat (1500) @(posedge core_clk);
    if (tiles.size() == 0) fail("last tile row finished before its CTU row was reported");
    release_expect_ar(0, 1, 0, "picture 0's last row by picture 1's report");
    wait_tiles_done(20000);

    step("picture 1 tile gated by picture 1 rows");
    tile = spread_tile(1, 2, 0, -8, 2);
    tile.picture = 1;
    add_tile(tile);
    wait_accepted(1);
    expect_no_ar(400, "picture 1 reports no complete row");
    release_expect_ar(0, 1, 2, "picture 1 CTU rows 0 and 1");
    repeat (800) @(posedge core_clk);
    if (tiles.size() == 0) fail("picture 1 tile finished before CTU row 2 was reported");
    release_expect_ar(0, 1, 3, "picture 1 CTU row 2");
    wait_tiles_done(20000);

    step("a tile one picture ahead of the base waits");
    tile = spread_tile(0, 0, 3, 1, 2);
    tile.layer = 2;
    tile.picture = 1;
    add_tile(tile);
    wait_accepted(1);
    expect_no_ar(400, "layer 2 reports picture 0 while the tile belongs to picture 1");
    release_expect_ar(2, 1, 1, "picture 1 row 0 on layer 2");
    set_progress(2, 1'b1, 1, 2);
    wait_tiles_done(20000);

    step("picture tags wrap from 3 to 0");
    set_progress(2, 1'b1, 2, 4);
    repeat (10) @(posedge core_clk);
    set_progress(2, 1'b1, 3, 4);
    repeat (10) @(posedge core_clk);
    tile = spread_tile(1, 1, -3, -7, 3);
    tile.layer = 2;
    tile.picture = 0;
    add_tile(tile);
    wait_accepted(1);
    expect_no_ar(400, "layer 2 reports picture 3 while the tile belongs to picture 0");
    tile = spread_tile(4, 3, -30, 0, 1);
    tile.layer = 2;
    tile.picture = 3;
    add_tile(tile);
    release_expect_ar(2, 0, 1, "picture 0 row 0 on layer 2");
    set_progress(2, 1'b1, 0, 4);
    wait_tiles_done(20000);

    // a commit drops every line, so the next tile's lines take the lowest slots
    step("a tile two pictures ahead allocates into the slots that its walk makes stale");
    apply_config(cfg);
    tile = spread_tile(1, 1, -3, -7, 1);
    tile.layer = 2;
    tile.picture = 0;
    add_tile(tile);
    wait_tiles_done(20000);
    // The first line of this tile's first job, in the slot that the walk takes, is needed by no
    // later job of the tile: its window starts four pixels before a line column and on the last
    // row of a line, and its chroma window starts one line lower.
    set_progress(2, 1'b1, 1, cfg.ctu_rows());
    ahead = spread_tile(1, 2, 63, -6, 1);
    ahead.layer = 2;
    ahead.picture = 2;
    add_tile(ahead);
    wait_accepted(1);
    expect_no_ar(300, "layer 2 reports picture 1 while the tile belongs to picture 2");
    release_expect_ar(2, 2, cfg.ctu_rows(), "picture 2 on layer 2");
    wait_tiles_done(20000);

    step("the picture four later, with new content, reads again what the report two ahead dropped");
    for (int picture = 3; picture <= 6; picture++) begin
      set_progress(2, 1'b1, picture % 4, cfg.ctu_rows());
      repeat (10) @(posedge core_clk);
    end
    wait_read_channel_free();
    content_seed = content_seed ^ 32'h5bd1_e995;
    add_tile(copy_tile(ahead));
    wait_tiles_done(20000);
    quiet_checks();
  endtask

  // every edge and corner, with disparities that point out of the picture
  function automatic ivr_tb_tile edge_tile(int tile_x, int tile_y, int dx_pixels, int dy_pixels,
                                           int spread_x, int spread_y);
    ivr_tb_tile tile;
    tile = new_tile();
    tile.tile_x = tile_x;
    tile.tile_y = tile_y;
    tile.count = 4;
    tile.style = pick_style();
    for (int c = 0; c < 4; c++) begin
      tile.dvx[c] = clamp(4 * (dx_pixels + int'($urandom_range(0, spread_x))) +
                          int'($urandom_range(0, 3)), -8192, 8191);
      tile.dvy[c] = clamp(4 * (dy_pixels + int'($urandom_range(0, spread_y))) +
                          int'($urandom_range(0, 3)), -512, 511);
    end
    return tile;
  endfunction

  task automatic edge_sweep(ivr_tb_config cfg, int reach_x, int reach_y);
    int last_x;
    int last_y;
    last_x = cfg.line_columns() - 1;
    last_y = cfg.ctu_rows() - 1;
    add_tile(edge_tile(0, 0, -reach_x, -reach_y, 20, 10));
    add_tile(edge_tile(last_x, 0, reach_x / 2, -reach_y, 40, 12));
    add_tile(edge_tile(0, last_y, -reach_x / 3, reach_y / 2, 30, 10));
    add_tile(edge_tile(last_x, last_y, reach_x, reach_y, 50, 20));
    add_tile(edge_tile(last_x / 2, 0, -12, -reach_y / 2, 30, 8));
    add_tile(edge_tile(last_x / 2, last_y, 10, 6, 20, 4));
    add_tile(edge_tile(0, last_y / 2, -40, -3, 30, 6));
    add_tile(edge_tile(last_x, last_y / 2, 7, 2, 10, 3));
  endtask

  task automatic test_edges();
    ivr_tb_config cfg;
    ivr_tb_tile tile;
    memory.latency = 30;
    memory.jitter = 20;
    cfg = new(328, 200);
    start(cfg);
    edge_sweep(cfg, 90, 70);
    add_tile(edge_tile(2, 1, -2048, -128, 0, 0));
    add_tile(edge_tile(3, 2, 2000, 100, 47, 27));
    wait_tiles_done();

    cfg = new(4096, 4032);
    start(cfg);
    edge_sweep(cfg, 2000, 120);
    wait_tiles_done();

    cfg = new(72, 64);
    start(cfg);
    add_tile(edge_tile(0, 0, -5, -4, 20, 8));
    add_tile(edge_tile(1, 0, -70, 2, 20, 8));
    wait_tiles_done();

    cfg = new(64, 64);
    start(cfg);
    add_tile(edge_tile(0, 0, -2, -2, 4, 4));
    wait_tiles_done();
    quiet_checks();
  endtask

  logic [11:0] unmapped [5] = '{12'h00c, 12'h030, 12'h100, 12'h800, 12'hffc};

  // AXI error responses, stream framing errors and the register map
  task automatic test_errors();
    ivr_tb_config cfg;
    ivr_tb_tile tile;
    logic [31:0] data;
    bit slave_error;
    int sent_before;
    cfg = new(320, 192);
    memory.latency = 25;
    memory.jitter = 30;
    start(cfg);
    expect_status(AXI_ERROR, 1'b0, "after the first configuration");

    memory.errors_requested = 3;
    memory.error_percent = 2;
    memory.error_response = 2'b10;
    for (int i = 0; i < 4; i++) add_tile(random_tile(cfg, 0));
    wait_tiles_done();
    if (memory.errors_sent == 0) fail("no error response was sent");
    repeat (4) @(posedge apb_clk);
    expect_status(AXI_ERROR, 1'b1, "after error responses");
    expect_status(STREAM_ERROR, 1'b0, "with correct framing");

    tile = random_tile(cfg, 0);
    tile.tlast_beat = 200;
    add_tile(tile);
    add_tile(random_tile(cfg, 0));
    wait_tiles_done();
    repeat (4) @(posedge apb_clk);
    expect_status(STREAM_ERROR, 1'b1, "after an early cur_tlast");

    cfg = new(256, 128);
    start(cfg);
    expect_status(AXI_ERROR, 1'b0, "after a commit");
    expect_status(STREAM_ERROR, 1'b0, "after a commit");
    tile = random_tile(cfg, 0);
    tile.tlast_beat = 0;
    add_tile(tile);
    add_tile(random_tile(cfg, 0));
    wait_tiles_done();
    repeat (4) @(posedge apb_clk);
    expect_status(STREAM_ERROR, 1'b1, "after a missing cur_tlast");
    // a commit drops every line, so the next tile must read and meets the error
    start(cfg);
    sent_before = memory.errors_sent;
    memory.errors_requested = 1;
    memory.error_percent = 100;
    memory.error_response = 2'b11;
    add_tile(random_tile(cfg, 0));
    wait_tiles_done();
    if (memory.errors_sent == sent_before) fail("no error response was sent after the commit");
    repeat (4) @(posedge apb_clk);
    expect_status(AXI_ERROR, 1'b1, "after an error response");
    core_reset();
    wait_config();
    expect_status(AXI_ERROR, 1'b0, "after a core reset");
    expect_status(STREAM_ERROR, 1'b0, "after a core reset");
    add_tile(random_tile(cfg, 0));
    wait_tiles_done();

    step("register map");
    apb_read(ID_ADDRESS, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    apb_read(COMMIT_ADDRESS, data);
    if (data !== 32'h0) fail($sformatf("COMMIT reads %h", data));
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'h0, data, slave_error);
      if (slave_error !== 1'b1 || data !== 32'h0) begin
        fail($sformatf("read of unmapped %h: pslverr %b data %h", unmapped[i], slave_error, data));
      end
      apb_access(1'b1, unmapped[i], $urandom, data, slave_error);
      if (slave_error !== 1'b1) fail($sformatf("write of unmapped %h: no pslverr", unmapped[i]));
    end
    apb_access(1'b1, ID_ADDRESS, 32'h0, data, slave_error);
    if (slave_error !== 1'b1) fail("write of ID: no pslverr");
    apb_access(1'b1, STATUS_ADDRESS, 32'hffff_ffff, data, slave_error);
    if (slave_error !== 1'b1) fail("write of STATUS: no pslverr");
    apb_read(ID_ADDRESS, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h after a write", data));
    check_register_masks();
    program_config(cfg);
    add_tile(random_tile(cfg, 0));
    wait_tiles_done();
    quiet_checks();
  endtask

  task automatic check_register_masks();
    logic [11:0] addresses [8];
    logic [31:0] masks [8];
    logic [31:0] value;
    logic [31:0] data;
    addresses = '{PIC_SIZE_ADDRESS, LUMA_BASE_LO_ADDRESS, LUMA_BASE_HI_ADDRESS, CB_BASE_LO_ADDRESS,
                  CB_BASE_HI_ADDRESS, CR_BASE_LO_ADDRESS, CR_BASE_HI_ADDRESS, STRIDE_ADDRESS};
    masks = '{32'h1fff_1fff, 32'hffff_ffff, 32'h0000_00ff, 32'hffff_ffff, 32'h0000_00ff,
              32'hffff_ffff, 32'h0000_00ff, 32'hffff_ffff};
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 0; i < 8; i++) begin
        value = pass == 0 ? 32'hffff_ffff : pass == 1 ? 32'h0 : $urandom;
        apb_write(addresses[i], value);
        apb_read(addresses[i], data);
        if (data !== (value & masks[i])) begin
          fail($sformatf("register %h written %h reads %h", addresses[i], value, data));
        end
      end
    end
  endtask

  // candidates far beyond the spread, and slots refilled with other lines
  task automatic test_spread();
    ivr_tb_config cfg;
    ivr_tb_tile tile;
    int dx [$];
    int dy [$];
    cfg = new(320, 192);
    memory.latency = 35;
    memory.jitter = 40;
    memory.ar_ready_percent = 80;
    start(cfg);

    // Job numbers advance by 64 a tile, so the lines of the first tile are last used more than
    // half the number range before the tiles beyond the spread allocate, and the numbers wrap
    // during those tiles. A slot that looked in use after half the range would stop them.
    step("one tile fills 30 slots, then nine tiles share a single line");
    tile = new_tile();
    tile.tile_x = 2;
    tile.tile_y = 1;
    tile.count = 1;
    tile.dvx[0] = 4 * 63 + int'($urandom_range(0, 3));
    tile.dvy[0] = 4 * -3 + int'($urandom_range(0, 3));
    add_tile(tile);
    for (int i = 0; i < 9; i++) begin
      tile = new_tile();
      tile.count = 1;
      tile.style = pick_style();
      tile.dvx[0] = 4 * -100 + int'($urandom_range(0, 3));
      tile.dvy[0] = 4 * -100 + int'($urandom_range(0, 3));
      add_tile(tile);
    end
    // the allocator runs up to three tiles ahead, so the queue is drained first
    wait_tiles_done();

    step("tiles beyond the spread");
    dx = '{-150, -40, 60, 190};
    dy = '{-20, 0, 13, 30};
    for (int i = 0; i < 3; i++) begin
      tile = new_tile();
      tile.tile_x = 1 + i;
      tile.tile_y = 1;
      tile.count = 4;
      tile.style = pick_style();
      for (int c = 0; c < 4; c++) begin
        tile.dvx[c] = 4 * dx[c] + int'($urandom_range(0, 3));
        tile.dvy[c] = 4 * dy[c] + int'($urandom_range(0, 3));
      end
      dx.shuffle();
      add_tile(tile);
    end
    step("the same positions again after other lines took their slots");
    add_tile(spread_tile(0, 0, 0, 0, 4));
    add_tile(spread_tile(4, 2, -60, 10, 4));
    add_tile(spread_tile(0, 0, 0, 0, 4));
    add_tile(spread_tile(2, 1, -100, -40, 3));
    add_tile(spread_tile(2, 1, 150, 40, 3));
    wait_tiles_done();
    // more lines than slots, read more than once, so slots were written again with other lines
    $display("%0d lines read, %0d reads repeated", fetched.size() / 16, refetches);
    if (fetched.size() / 16 <= 32 || refetches == 0) fail("no cache slot was refilled");
    quiet_checks();
  endtask

  // a commit while tiles are queued applies only to the tiles after them
  task automatic test_commit();
    ivr_tb_config cfg_a;
    ivr_tb_config cfg_b;
    ivr_tb_config cfg_c;
    ivr_tb_config cfg_d;
    ivr_tb_tile tile;
    logic [31:0] data;
    memory.latency = 30;
    cfg_a = new(320, 192);
    start(cfg_a);
    res_ready_percent = 40;
    for (int i = 0; i < 5; i++) add_tile(random_tile(cfg_a, 0));
    wait_accepted(5);

    cfg_b = new(256, 128);
    wait_no_presented_command();
    for (int i = 0; i < 4; i++) add_tile(random_tile(cfg_b, 0));
    program_config(cfg_b);
    commit(cfg_b);
    step("writes after a commit stay in the programmed set");
    apb_write(PIC_SIZE_ADDRESS, 32'h0040_0040);
    apb_write(LUMA_BASE_LO_ADDRESS, 32'h0);
    wait_tiles_done();
    res_ready_percent = 100;
    apb_read(PIC_SIZE_ADDRESS, data);
    if (data !== 32'h0040_0040) fail($sformatf("PIC_SIZE reads %h", data));

    step("two commits close together, the second must win");
    for (int gap = 0; gap < 12; gap += 3) begin
      cfg_c = new(320, 192);
      cfg_d = new(256, 192);
      wait_no_presented_command();
      program_config(cfg_c);
      apb_write(COMMIT_ADDRESS, 32'h0);
      repeat (gap) @(posedge apb_clk);
      program_config(cfg_d);
      commit(cfg_d, 1'b0);
      wait_config();
      cmd_gate = 1'b0;
      tile = random_tile(cfg_d, 0);
      tile.count = 1;
      add_tile(tile);
      wait_tiles_done();
    end

    step("a commit with the queue full and the residual stream slow");
    res_ready_percent = 30;
    cfg_c = new(320, 192);
    start(cfg_c);
    for (int i = 0; i < 4; i++) add_tile(random_tile(cfg_c, 0));
    wait_accepted(4);
    wait_no_presented_command();
    cfg_d = new(328, 200);
    for (int i = 0; i < 3; i++) add_tile(random_tile(cfg_d, 0));
    program_config(cfg_d);
    commit(cfg_d);
    set_all_progress(0, cfg_d.ctu_rows());
    wait_tiles_done();
    res_ready_percent = 100;
    quiet_checks();
  endtask

  function automatic bit tile_unfinished(ivr_tb_tile tile);
    foreach (tiles[i]) if (tiles[i] == tile) return 1'b1;
    return 1'b0;
  endfunction

  // COMMIT_PENDING clears at the answer, which may come only after the tiles queued ahead of the
  // commit have sent their last beat and every read has ended
  task automatic wait_commit_answer(string when);
    logic [31:0] status;
    int tries;
    tries = 0;
    forever begin
      read_status(status);
      if (status[COMMIT_PENDING] === 1'b0) begin
        if (old_tiles_outstanding()) begin
          fail($sformatf("COMMIT_PENDING clear %s while tiles queued ahead of the commit are unfinished",
                         when));
        end
        if (outstanding_reads != 0) begin
          fail($sformatf("COMMIT_PENDING clear %s with %0d reads outstanding", when,
                         outstanding_reads));
        end
        break;
      end
      if (status[CONFIG_VALID] !== 1'b1) fail($sformatf("STATUS %h %s, the old set is lost", status, when));
      tries++;
      if (tries == 2000) begin
        fail($sformatf("commit never answered %s, STATUS %h", when, status));
        break;
      end
    end
  endtask

  // a commit while the lines of queued tiles wait for progress, fill, or have their beats held
  task automatic test_commit_busy();
    ivr_tb_config cfg_old;
    ivr_tb_config cfg_new;
    ivr_tb_tile tile;
    ivr_tb_tile waiting;
    int ars_before;
    memory.latency = 30;
    cfg_old = new(128, 64);
    start(cfg_old);

    step("commit while one tile runs and the lines of the next wait for progress");
    set_progress(1, 1'b1, 0, 0);
    tile = spread_tile(0, 0, -5, -2, 1);
    add_tile(tile);
    waiting = spread_tile(1, 0, 3, 1, 1);
    waiting.layer = 1;
    add_tile(waiting);
    wait_accepted(2);
    cfg_new = new(128, 64);
    program_config(cfg_new);
    commit(cfg_new, 1'b0);
    expect_status(COMMIT_PENDING, 1'b1, "while the lines of a queued tile wait for progress");
    expect_status(BUSY, 1'b1, "while the lines of a queued tile wait for progress");
    fork
      wait_commit_answer("with the lines of a queued tile waiting");
      begin
        repeat (1200) @(posedge core_clk);
        if (!tile_unfinished(waiting)) fail("tile finished before layer 1 reported its rows");
        release_expect_ar(1, 0, 1, "the lines that waited through a commit");
      end
    join
    wait_config();
    cmd_gate = 1'b0;
    add_tile(copy_tile(tile));
    add_tile(copy_tile(waiting));
    wait_tiles_done(20000);

    step("commit while the reads of a queued tile are outstanding and their beats held back");
    memory.latency = 120;
    cfg_new = new(128, 64);
    program_config(cfg_new);
    ars_before = ar_count;
    tile = spread_tile(1, 0, -9, 2, 1);
    add_tile(tile);
    wait_accepted(1);
    while (ar_count < ars_before + 6) @(posedge core_clk);
    memory.r_gap_percent = 100;
    commit(cfg_new, 1'b0);
    fork
      wait_commit_answer("with reads outstanding");
      begin
        repeat (300) @(posedge core_clk);
        if (outstanding_reads == 0) fail("no read outstanding while the beats are held");
        memory.r_gap_percent = 0;
      end
    join
    wait_config();
    cmd_gate = 1'b0;
    memory.latency = 30;
    add_tile(copy_tile(tile));
    wait_tiles_done(20000);
    quiet_checks();
  endtask

  // A core reset cuts the configuration handshake that follows another core reset, and the next
  // COMMIT lands within two cycles after core_rst_n rises. A command is presented from the second
  // reset on. The two sets differ only in their luma base, so one write switches the programmed set.
  task automatic test_reset_commit();
    ivr_tb_config sets [2];
    int current;
    int landing_cycles;
    memory.latency = 12;
    sets[0] = new(128, 64);
    sets[1] = new(128, 64);
    sets[1].luma_stride = sets[0].luma_stride;
    sets[1].chroma_stride = sets[0].chroma_stride;
    sets[1].cb_base = sets[0].cb_base;
    sets[1].cr_base = sets[0].cr_base;
    sets[1].luma_base = sets[0].luma_base ^ 40'h00_4000_0000;
    current = 0;
    start(sets[current]);
    cmd_hold_in_reset = 1'b1;
    for (int offset = 0; offset < 45; offset++) begin
      apb_write(LUMA_BASE_LO_ADDRESS, sets[1 - current].luma_base[31:0]);
      wait_no_presented_command();
      if (tiles.size() == cmd_index) add_tile(spread_tile(int'($urandom_range(0, 1)), 0, -4, -3, 1));
      core_reset();
      repeat (2 + offset) @(posedge core_clk);
      reset_then_commit(sets[1 - current], landing_cycles);
      $display("%0.3f ns: reset %0d cycles after the last, COMMIT in cycle %0d after core_rst_n rises",
               $realtime, offset, landing_cycles);
      current = 1 - current;
      wait_accepted(1, 2000);
      wait_ars(4, 2000);
    end
    cmd_hold_in_reset = 1'b0;
    wait_tiles_done(20000);
    quiet_checks();
  endtask

  task automatic wait_ars(int number, int limit);
    int target;
    int waited;
    target = ar_count + number;
    waited = 0;
    while (ar_count < target && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (ar_count < target) fail($sformatf("%0d of %0d reads issued", number - (target - ar_count), number));
  endtask

  // A minimum-length core reset, asserted in the first cycle from now for which an APB edge falls
  // within two core cycles after core_rst_n rises. The COMMIT lands at that APB edge, and its
  // distance from the rise is returned in core cycles, counted from 1.
  task automatic reset_then_commit(ivr_tb_config next, output int landing_cycles);
    realtime period;
    realtime release_time;
    realtime landing;
    period = last_core_edge - previous_core_edge;
    forever begin
      @(posedge core_clk);
      release_time = $realtime + (CORE_RESET_CYCLES + 0.3) * period;
      landing = last_apb_edge;
      while (landing < release_time) landing += APB_PERIOD_NS;
      if (landing - release_time < 1.9 * period) break;
    end
    landing_cycles = $rtoi((landing - release_time) / period) + 1;
    #(period * $urandom_range(10, 80) / 100.0);
    core_rst_n = 1'b0;
    cmd_gate = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(period * 0.3);
        core_rst_n = 1'b1;
        if ($realtime - release_time > 0.01 || release_time - $realtime > 0.01) begin
          fail($sformatf("core reset released at %0.3f ns, planned for %0.3f ns", $realtime,
                         release_time));
        end
      end
      begin
        while ($realtime < landing - 2.0 * APB_PERIOD_NS - 0.01) @(posedge apb_clk);
        committed_config = next;
        committed_valid = 1'b1;
        expected_config = next;
        config_expected = 1'b1;
        apb_write(COMMIT_ADDRESS, $urandom, 1'b1);
        if ($realtime - landing > 0.01 || landing - $realtime > 0.01) begin
          fail($sformatf("COMMIT landed at %0.3f ns, planned for %0.3f ns", $realtime, landing));
        end
      end
    join
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    ivr_tb_config cfg;
    ivr_tb_config stopped_config;
    ivr_tb_tile tile;
    logic [31:0] data;
    int waits [6];
    cfg = new(320, 192);
    memory.latency = 30;
    memory.jitter = 40;
    memory.ar_ready_percent = 70;
    memory.r_gap_percent = 20;
    cmd_gap_percent = 20;
    cur_gap_percent = 20;
    res_ready_percent = 70;
    start(cfg);
    waits = '{150, 400, 900, 1700, 2600, 3500};
    foreach (waits[i]) begin
      for (int k = 0; k < 3; k++) add_tile(random_tile(cfg, 0));
      repeat (waits[i] + $urandom_range(0, 100)) @(posedge core_clk);
      cmd_hold_in_reset = i % 2 == 1;
      if (i == 2) begin
        // long enough for APB accesses inside it
        fork
          core_reset(400);
          begin
            repeat (8) @(posedge apb_clk);
            expect_status(CORE_IN_RESET, 1'b1, "during a core reset");
            expect_status(CONFIG_VALID, 1'b0, "during a core reset");
            apb_write(STRIDE_ADDRESS, {16'(cfg.chroma_stride), 16'(cfg.luma_stride)});
            apb_read(STRIDE_ADDRESS, data);
            if (data !== {16'(cfg.chroma_stride), 16'(cfg.luma_stride)}) begin
              fail($sformatf("STRIDE reads %h during a core reset", data));
            end
            apb_read(ID_ADDRESS, data);
            if (data !== ID_VALUE) fail($sformatf("ID reads %h during a core reset", data));
          end
        join
      end else begin
        fork
          core_reset();
          begin
            logic [31:0] status;
            read_status(status);
          end
        join
      end
      cmd_hold_in_reset = 1'b0;
      if (tiles.size() == 0) add_tile(random_tile(cfg, 0));
    end
    wait_tiles_done();
    expect_status(CORE_IN_RESET, 1'b0, "after core resets");

    step("progress stays at the final count of picture 0 across the reset");
    cmd_gap_percent = 0;
    cur_gap_percent = 0;
    res_ready_percent = 100;
    memory.ar_ready_percent = 100;
    memory.r_gap_percent = 0;
    add_tile(random_tile(cfg, 0));
    wait_tiles_done();
    core_reset();
    tile = spread_tile(2, 2, -10, 4, 2);
    add_tile(tile);
    wait_tiles_done(20000);
    tile = spread_tile(3, 0, 6, -2, 2);
    tile.picture = 1;
    tile.layer = 1;
    add_tile(tile);
    wait_accepted(1);
    expect_no_ar(600, "the tile belongs to picture 1 and progress still reports picture 0");
    release_expect_ar(1, 1, 1, "picture 1 after a core reset");
    set_progress(1, 1'b1, 1, cfg.ctu_rows());
    wait_tiles_done(20000);

    step("core reset while lines of picture 3 wait for their rows");
    for (int picture = 1; picture <= 3; picture++) begin
      set_progress(0, 1'b1, picture, picture == 3 ? 1 : cfg.ctu_rows());
      repeat (10) @(posedge core_clk);
    end
    tile = spread_tile(2, 2, -6, 3, 1);
    tile.picture = 3;
    add_tile(tile);
    wait_accepted(1);
    expect_no_ar(100, "layer 0 reports one complete CTU row of picture 3");
    tile = spread_tile(3, 2, -6, 3, 1);
    tile.picture = 3;
    add_tile(tile);
    cmd_hold_in_reset = 1'b1;
    core_reset();
    cmd_hold_in_reset = 1'b0;
    wait_accepted(1);
    expect_no_ar(400, "after a core reset layer 0 still reports one complete CTU row of picture 3");
    release_expect_ar(0, 3, cfg.ctu_rows(), "picture 3 after a core reset");
    wait_tiles_done(20000);

    step("APB accesses with core_clk stopped, and a core reset that starts while it is stopped");
    stopped_config = new(256, 192);
    repeat (4) @(posedge core_clk);
    core_clock_stopped = 1'b1;
    repeat (2) @(posedge apb_clk);
    program_config(stopped_config);
    apb_write(COMMIT_ADDRESS, $urandom);
    apb_write(COMMIT_ADDRESS, $urandom);
    committed_config = stopped_config;
    committed_valid = 1'b1;
    apb_read(STRIDE_ADDRESS, data);
    if (data !== {16'(stopped_config.chroma_stride), 16'(stopped_config.luma_stride)}) begin
      fail($sformatf("STRIDE reads %h with core_clk stopped", data));
    end
    apb_read(ID_ADDRESS, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h with core_clk stopped", data));
    expect_status(COMMIT_PENDING, 1'b1, "after a COMMIT with core_clk stopped");
    expect_status(CORE_IN_RESET, 1'b0, "with core_clk stopped");
    core_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    expect_status(CORE_IN_RESET, 1'b1, "in a core reset with core_clk stopped");
    apb_read(PIC_SIZE_ADDRESS, data);
    if (data !== {3'b0, 13'(stopped_config.height), 3'b0, 13'(stopped_config.width)}) begin
      fail($sformatf("PIC_SIZE reads %h in a core reset with core_clk stopped", data));
    end
    core_clock_stopped = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    wait_config();
    set_progress(0, 1'b1, 0, stopped_config.ctu_rows());
    for (int i = 0; i < 2; i++) add_tile(spread_tile(i, 1, -20, 4, 2));
    wait_tiles_done(20000);
    quiet_checks();
  endtask

  // APB reset alone, and a core request that meets it
  task automatic test_apb_reset();
    ivr_tb_config cfg;
    ivr_tb_config cfg_b;
    logic [31:0] data;
    cfg = new(320, 192);
    memory.latency = 30;
    cmd_gap_percent = 10;
    res_ready_percent = 80;
    start(cfg);

    step("the core keeps its own copy");
    for (int i = 0; i < 4; i++) add_tile(random_tile(cfg, 0));
    wait_accepted(2);
    apb_reset();
    step("an access in the first cycle after the reset ends");
    apb_read(PIC_SIZE_ADDRESS, data, 1'b1);
    if (data !== 32'h0) fail($sformatf("PIC_SIZE reads %h after APB reset", data));
    apb_read(ID_ADDRESS, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h after APB reset", data));
    expect_status(COMMIT_PENDING, 1'b0, "after APB reset");
    for (int i = 0; i < 3; i++) add_tile(random_tile(cfg, 0));
    wait_tiles_done();
    expect_status(CONFIG_VALID, 1'b1, "after APB reset alone");

    step("a write in the first cycle after the reset ends");
    apb_reset();
    apb_write(STRIDE_ADDRESS, 32'h0020_0040, 1'b1);
    apb_read(STRIDE_ADDRESS, data);
    if (data !== 32'h0020_0040) fail($sformatf("STRIDE reads %h after a first-cycle write", data));

    step("core reset with no committed set");
    cmd_gate = 1'b1;
    cmd_hold_in_reset = 1'b1;
    add_tile(random_tile(cfg, 0));
    fork
      core_reset();
      begin
        @(negedge core_rst_n);
        cmd_gate = 1'b0;
      end
    join
    cmd_hold_in_reset = 1'b0;
    repeat (3000) @(posedge core_clk);
    if (cmd_index != 0) fail("command accepted with no committed configuration");
    expect_status(CONFIG_VALID, 1'b0, "after a core reset with no committed set");
    cfg_b = new(320, 192);
    configure_empty_core(cfg_b);
    for (int i = 0; i < 3; i++) add_tile(random_tile(cfg_b, 0));
    wait_tiles_done();

    step("a commit cut by an APB reset, then a fresh commit");
    cfg = new(320, 192);
    wait_no_presented_command();
    program_config(cfg);
    apb_write(COMMIT_ADDRESS, 32'h0);
    config_expected = 1'b0;
    apb_reset();
    repeat (200) @(posedge core_clk);
    apply_config(cfg);
    set_all_progress(0, cfg.ctu_rows());
    for (int i = 0; i < 3; i++) add_tile(random_tile(cfg, 0));
    wait_tiles_done();

    step("APB reset while the core requests after its own reset");
    fork
      core_reset();
      begin
        repeat ($urandom_range(0, 1)) @(posedge apb_clk);
        apb_reset();
      end
    join
    config_expected = 1'b0;
    add_tile(random_tile(cfg, 0));
    repeat (2000) @(posedge core_clk);
    if (cmd_index != 0) fail("command accepted after a request met an APB reset");
    configure_empty_core(cfg);
    for (int i = 0; i < 2; i++) add_tile(random_tile(cfg, 0));
    wait_tiles_done();
    quiet_checks();
  endtask

  // minimum-length resets in every cycle of the configuration handshake
  task automatic sweep_step(int kind, int trigger, int offset);
    ivr_tb_config cfg;
    ivr_tb_tile tile;
    cfg = new(256 + 64 * (offset % 2), 128);
    wait_no_presented_command();
    program_config(cfg);
    if (trigger == 0) begin
      apb_write(COMMIT_ADDRESS, 32'h0);
      committed_config = cfg;
      committed_valid = 1'b1;
      config_expected = 1'b0;
    end else begin
      commit(cfg, 1'b0);
      wait_config();
      config_expected = 1'b0;
      core_reset();
    end
    repeat (offset) @(posedge core_clk);
    case (kind)
      0: core_reset();
      1: apb_reset();
      default: both_resets();
    endcase
    if (!committed_valid) program_config(cfg);
    commit(cfg, 1'b0);
    wait_config();
    cmd_gate = 1'b0;
    tile = spread_tile(int'($urandom_range(0, 3)), 1, -8, -3, 1);
    add_tile(tile);
    wait_tiles_done(20000);
  endtask

  task automatic test_reset_sweep();
    ivr_tb_config cfg;
    cfg = new(256, 128);
    memory.latency = 12;
    start(cfg);
    add_tile(spread_tile(1, 1, 0, 0, 1));
    wait_tiles_done();
    for (int trigger = 0; trigger < 2; trigger++) begin
      step(trigger == 0 ? "resets after a commit" : "resets after a core reset");
      for (int offset = 0; offset < 36; offset += 1 + trigger) begin
        for (int kind = 0; kind < 3; kind++) sweep_step(kind, trigger, offset);
      end
    end
    quiet_checks();
  endtask

  // run
  initial begin
    int seed;
    real limit_ns;
    logic [63:0] mixed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    mixed = mix(64'(seed) * 64'h9e37_79b9);
    content_seed = mixed[31:0];
    limit_ns = test_name == "reset_sweep" ? 8.0e5 : 4.0e5;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
        finish_run();
      end
    join_none
    $display("run %s seed %0d core_clk %0.5f ns", test_name, seed, core_period_ns);
    power_up();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls(seed);
      "progress": test_progress();
      "edges": test_edges();
      "errors": test_errors();
      "spread": test_spread();
      "commit": test_commit();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      "commit_busy": test_commit_busy();
      "reset_commit": test_reset_commit();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    $display("%0d tiles, %0d ARs, %0d read beats, %0d cycles", tiles_done, ar_count,
             memory.beats_sent, cycle);
    $display("rready low for at most %0d cycles with a beat waiting", rready_low_longest);
    finish_run();
  end

  // no output for a long time while tiles wait
  always @(posedge core_clk) begin
    if (core_rst_n && tiles.size() != 0 && cycle - last_activity > 60000) begin
      fail($sformatf("no transfer for 60000 cycles, first waiting %s", tiles[0].describe()));
      last_activity = cycle;
    end
  end

endmodule
