diff -ru a/ivr_tb.sv b/ivr_tb.sv
--- a/ivr_tb.sv	2026-12-23 19:33:21.235351592 +0000
+++ b/ivr_tb.sv	2026-12-23 19:33:21.239856733 +0000
@@ -14,7 +14,7 @@
   localparam logic [11:0] CR_BASE_LO_ADDRESS = 12'h024;
   localparam logic [11:0] CR_BASE_HI_ADDRESS = 12'h028;
   localparam logic [11:0] STRIDE_ADDRESS = 12'h02c;
-  localparam logic [31:0] ID_VALUE = 32'h4956_5201;
+  localparam logic [31:0] ID_VALUE = 32'h4956_5202;
 
   localparam int CORE_IN_RESET = 0;
   localparam int COMMIT_PENDING = 1;
@@ -22,6 +22,7 @@
   localparam int BUSY = 3;
   localparam int AXI_ERROR = 4;
   localparam int STREAM_ERROR = 5;
+  localparam int COMMAND_ERROR = 6;
 
   localparam int CORE_RESET_CYCLES = 16;
   localparam int APB_RESET_CYCLES = 4;
@@ -269,6 +270,90 @@
   ivr_tb_config committed_config;
   bit committed_valid = 1'b0;
 
+  // COMMAND_ERROR as the core holds it. A STATUS read whose access phase ends at the first or
+  // second apb_clk edge after the core_clk edge that changed it shows the old value, and from
+  // the fourth edge on the new one.
+  bit command_error = 1'b0;
+  bit command_error_known = 1'b1;
+  bit command_error_old = 1'b0;
+  bit command_error_old_known = 1'b0;
+  realtime command_error_event = 0.0;
+  realtime command_error_old_until = 0.0;
+  realtime command_error_due = 0.0;
+  string command_error_cause = "";
+
+  // A commit clears the bit when the core takes the set, which the bench does not see. The bit
+  // goes unchecked from a COMMIT written while it may be 1 until a command is accepted or a
+  // STATUS read shows the commit answered, unless an APB reset cut the commit in between.
+  bit commit_open = 1'b0;
+  bit commit_cut = 1'b0;
+
+  function automatic bit command_is_error(ivr_tb_tile tile, ivr_tb_config cfg);
+    return tile.layer == 3 || 64 * tile.tile_x >= (cfg.width & ~7) ||
+           64 * tile.tile_y >= (cfg.height & ~7);
+  endfunction
+
+  // at a known core_clk edge, or at a STATUS read that the change came before
+  function automatic void command_error_change(bit value, string cause, bit at_edge);
+    command_error_old = command_error;
+    command_error_old_known = command_error_known && $realtime >= command_error_due;
+    command_error = value;
+    command_error_cause = cause;
+    command_error_known = 1'b1;
+    command_error_event = $realtime;
+    command_error_old_until = at_edge ? $realtime + 2 * APB_PERIOD_NS : 0.0;
+    command_error_due = $realtime + 3 * APB_PERIOD_NS + (at_edge ? 0.01 : 0.0);
+  endfunction
+
+  // the bench presents no command between a COMMIT and the core taking the set
+  function automatic void command_accepted(ivr_tb_tile tile);
+    bit error;
+    error = command_is_error(tile, tile.config_set);
+    if (!command_error_known || (error && !command_error)) begin
+      command_error_change(error, "accepted command", 1'b1);
+    end
+    commit_open = 1'b0;
+  endfunction
+
+  function automatic void commit_written();
+    commit_open = 1'b1;
+    commit_cut = 1'b0;
+    if (command_error) command_error_known = 1'b0;
+  endfunction
+
+  // The core takes the set within a few core_clk cycles of the answer, which came at least one
+  // apb_clk cycle before the read that shows COMMIT_PENDING clear.
+  function automatic void check_command_error(logic [31:0] status);
+    bit checked;
+    bit expected;
+    checked = 1'b0;
+    if (command_error_known && $realtime >= command_error_due) begin
+      checked = 1'b1;
+      expected = command_error;
+    end else if (command_error_known && command_error_old_known &&
+                 $realtime <= command_error_old_until) begin
+      checked = 1'b1;
+      expected = command_error_old;
+    end
+    if (checked && status[COMMAND_ERROR] !== expected) begin
+      fail($sformatf("STATUS %h: COMMAND_ERROR should be %b, %0.3f ns after the %s",
+                     status, expected, $realtime - command_error_event, command_error_cause));
+    end
+    if (commit_open && !commit_cut && status[COMMIT_PENDING] === 1'b0) begin
+      if (!command_error_known) command_error_change(1'b0, "STATUS read of the commit answered", 1'b0);
+      commit_open = 1'b0;
+    end
+  endfunction
+
+  // a core reset clears the bit at its first core_clk edge, which a stopped clock delays
+  always @(negedge core_rst_n) begin
+    command_error_known = 1'b0;
+    commit_open = 1'b0;
+    commit_cut = 1'b0;
+    @(posedge core_clk);
+    if (!core_rst_n) command_error_change(1'b0, "core reset", 1'b1);
+  end
+
   // traffic knobs
   bit cmd_gate = 1'b0;
   bit cur_gate = 1'b0;
@@ -312,6 +397,7 @@
     end
     tile.accept_cycle = cycle;
     ivr_tb_model::expect_tile(tile, expected_config != null ? expected_config : fallback_config);
+    command_accepted(tile);
     cmd_index++;
     last_activity = cycle;
   endtask
@@ -672,6 +758,7 @@
     end
     read_data = apb_prdata;
     slave_error = apb_pslverr;
+    if (write && address == COMMIT_ADDRESS && !apb_aborted) commit_written();
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     apb_paddr = 12'($urandom);
@@ -693,9 +780,10 @@
     if (!apb_aborted && $isunknown(data)) fail($sformatf("unknown read data from %h", address));
   endtask
 
-  task automatic read_status(output logic [31:0] status);
-    apb_read(STATUS_ADDRESS, status);
-    if (status[31:6] !== '0) fail($sformatf("STATUS %h has unused bits set", status));
+  task automatic read_status(output logic [31:0] status, input bit immediate = 1'b0);
+    apb_read(STATUS_ADDRESS, status, immediate);
+    if (status[31:7] !== '0) fail($sformatf("STATUS %h has unused bits set", status));
+    if (!apb_aborted) check_command_error(status);
   endtask
 
   task automatic expect_status(int bit_index, logic value, string when);
@@ -783,6 +871,7 @@
   function automatic void reset_apb_model();
     committed_valid = 1'b0;
     committed_config = null;
+    if (commit_open) commit_cut = 1'b1;
   endfunction
 
   // configuration
@@ -2029,6 +2118,169 @@
     quiet_checks();
   endtask
 
+  // COMMAND_ERROR: each cause alone, the tiles just inside the picture, and every way it clears
+  function automatic ivr_tb_tile command_tile(int tile_x, int tile_y, int layer);
+    ivr_tb_tile tile;
+    tile = spread_tile(tile_x, tile_y, -6, -3, 1);
+    tile.layer = layer;
+    return tile;
+  endfunction
+
+  // Back-to-back STATUS reads from the next apb_clk edge. Where the core changed the bit during
+  // them, one read must end within the two apb_clk edges that still show the old value.
+  task automatic watch_command_error(string what, int reads, bit change);
+    logic [31:0] status;
+    realtime start;
+    realtime times [$];
+    logic values [$];
+    realtime first_after;
+    realtime shown;
+    string samples;
+    string edges;
+    @(posedge apb_clk);
+    start = $realtime;
+    for (int i = 0; i < reads; i++) begin
+      read_status(status, 1'b1);
+      times.push_back($realtime);
+      values.push_back(status[COMMAND_ERROR]);
+    end
+    if (!command_error_known) begin
+      fail($sformatf("COMMAND_ERROR %s still undetermined after %0d reads", what, reads));
+      return;
+    end
+    if (!change) begin
+      samples = "";
+      foreach (values[i]) samples = {samples, $sformatf(" %b", values[i])};
+      $display("%0.3f ns: COMMAND_ERROR %s reads%s", $realtime, what, samples);
+      if (command_error_event > start) fail($sformatf("COMMAND_ERROR changed %s", what));
+      return;
+    end
+    if (command_error_event < start) begin
+      fail($sformatf("COMMAND_ERROR did not change during the reads %s", what));
+      return;
+    end
+    first_after = -1.0;
+    shown = -1.0;
+    edges = "";
+    foreach (times[i]) begin
+      if (times[i] > command_error_event) begin
+        if (first_after < 0.0) first_after = times[i];
+        if (shown < 0.0 && values[i] === command_error) shown = times[i];
+        edges = {edges, $sformatf(" %0d:%b", $rtoi($ceil((times[i] - command_error_event) / APB_PERIOD_NS)),
+                                  values[i])};
+      end
+    end
+    if (first_after < 0.0 ||
+        first_after > (command_error_old_until > 0.0 ? command_error_old_until : command_error_due)) begin
+      fail($sformatf("no STATUS read in the first apb_clk cycles %s", what));
+    end
+    if (times[reads - 1] < command_error_due) begin
+      fail($sformatf("no STATUS read after the synchronizer's cycles %s", what));
+    end
+    $display("%0.3f ns: COMMAND_ERROR %s reads %b from apb_clk edge %0d after the %s at %0.3f ns (edge:bit%s)",
+             $realtime, what, command_error, shown < 0.0 ? -1 : $rtoi($ceil((shown - command_error_event) / APB_PERIOD_NS)),
+             command_error_cause, command_error_event, edges);
+  endtask
+
+  // The tile waits at the gate while the reads start, and the gate opens at a random phase so
+  // that the first read after the accepting edge ends at the first or the second apb_clk edge.
+  task automatic accept_watched(ivr_tb_tile tile, string what);
+    wait_no_presented_command();
+    add_tile(tile);
+    fork
+      watch_command_error(what, 6, command_is_error(tile, expected_config) && !command_error);
+      begin
+        repeat ($urandom_range(1, 2)) @(posedge apb_clk);
+        repeat ($urandom_range(0, 5)) @(posedge core_clk);
+        cmd_gate = 1'b0;
+      end
+    join
+    wait_tiles_done(20000);
+  endtask
+
+  task automatic commit_watched(ivr_tb_config cfg, string what);
+    wait_no_presented_command();
+    program_config(cfg);
+    commit(cfg, 1'b0);
+    watch_command_error(what, 8, 1'b1);
+    wait_config();
+    cmd_gate = 1'b0;
+  endtask
+
+  task automatic test_command_error();
+    ivr_tb_config cfg;
+    ivr_tb_config whole;
+    ivr_tb_tile tile;
+    logic [31:0] status;
+    memory.latency = 12;
+    memory.jitter = 0;
+    memory.errors_requested = 0;
+    cfg = new(200, 136);
+    start(cfg);
+
+    step("layers 0 to 2, and the last tiles inside a picture of 200x136");
+    add_tile(command_tile(3, 2, 0));
+    add_tile(command_tile(3, 0, 1));
+    add_tile(command_tile(0, 2, 2));
+    wait_tiles_done();
+    watch_command_error("after tiles inside the picture", 4, 1'b0);
+
+    step("layer 3 alone");
+    accept_watched(command_tile(1, 1, 3), "at a layer-3 command");
+    accept_watched(command_tile(2, 1, 0), "at a good command after an error");
+
+    step("cleared by a commit");
+    commit_watched(cfg, "at a commit");
+
+    step("tile_x outside alone");
+    accept_watched(command_tile(4, 1, 0), "at tile_x 4 of a 200-sample width");
+
+    step("cleared by a core reset");
+    fork
+      watch_command_error("at a core reset", 8, 1'b1);
+      begin
+        @(posedge apb_clk);
+        core_reset();
+      end
+    join
+    wait_config();
+
+    step("tile_y outside alone");
+    accept_watched(command_tile(1, 3, 1), "at tile_y 3 of a 136-line height");
+
+    step("kept through an APB reset alone");
+    apb_reset();
+    read_status(status, 1'b1);
+    $display("%0.3f ns: STATUS reads %h in the first access after the APB reset", $realtime, status);
+    watch_command_error("after an APB reset", 4, 1'b0);
+    commit_watched(cfg, "at the first commit after an APB reset");
+
+    step("a picture of 192x128, tiles on its right and bottom edges");
+    whole = new(192, 128);
+    start(whole);
+    accept_watched(command_tile(2, 1, 2), "at tile_x 2 of a 192-sample width");
+    accept_watched(command_tile(3, 0, 0), "at tile_x 3 of a 192-sample width");
+    commit_watched(whole, "at a commit");
+    accept_watched(command_tile(1, 2, 1), "at tile_y 2 of a 128-line height");
+    commit_watched(whole, "at a commit");
+    accept_watched(command_tile(63, 63, 0), "at tile 63,63");
+
+    step("an erroneous command held at the port by a core with no configuration");
+    apb_reset();
+    wait_no_presented_command();
+    core_reset();
+    tile = command_tile(5, 0, 3);
+    add_tile(tile);
+    cmd_gate = 1'b0;
+    repeat (300) @(posedge core_clk);
+    if (cmd_index != 0) fail("command accepted with no committed configuration");
+    watch_command_error("while a command waits at the port", 4, 1'b0);
+    configure_empty_core(cfg);
+    wait_tiles_done(20000);
+    watch_command_error("after the waiting command", 2, 1'b0);
+    quiet_checks();
+  endtask
+
   // run
   initial begin
     int seed;
@@ -2056,7 +2308,11 @@
       "stalls": test_stalls(seed);
       "progress": test_progress();
       "edges": test_edges();
-      "errors": test_errors();
+      "errors": begin
+        test_errors();
+        test_command_error();
+      end
+      "command_error": test_command_error();
       "spread": test_spread();
       "commit": test_commit();
       "core_reset": test_core_reset();
