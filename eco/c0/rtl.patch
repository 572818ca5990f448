diff -ru a/ivr.sv b/ivr.sv
--- a/ivr.sv	2026-12-23 18:03:37.110841988 +0000
+++ b/ivr.sv	2026-12-23 18:03:37.311859866 +0000
@@ -83,6 +83,7 @@
   logic         busy;
   logic         axi_error;
   logic         stream_error;
+  logic         command_error;
 
   // sequencer to cache and crossbar
   logic         seq_cmd_ready;
@@ -199,6 +200,7 @@
     .core_idle         (core_idle),
     .busy              (busy),
     .axi_error         (axi_error),
+    .command_error     (command_error),
     .cur_ready         (cur_ready),
     .credit_return     (credit_return),
     .resid_idle        (resid_idle),
@@ -396,7 +398,8 @@
     .core_idle         (core_idle),
     .busy              (busy),
     .axi_error         (axi_error),
-    .stream_error      (stream_error)
+    .stream_error      (stream_error),
+    .command_error     (command_error)
   );
 
   // The synchronized resets force every handshake output low from the instant they assert,
diff -ru a/ivr_pkg.sv b/ivr_pkg.sv
--- a/ivr_pkg.sv	2026-12-23 18:03:37.111394362 +0000
+++ b/ivr_pkg.sv	2026-12-23 18:03:37.309961240 +0000
@@ -15,7 +15,7 @@
   localparam logic [11:0] ADDR_CR_BASE_HI   = 12'h028;
   localparam logic [11:0] ADDR_STRIDE       = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4956_5201;
+  localparam logic [31:0] ID_VALUE = 32'h4956_5202;
 
   // status bits
   localparam int STATUS_CORE_IN_RESET  = 0;
@@ -24,6 +24,7 @@
   localparam int STATUS_BUSY           = 3;
   localparam int STATUS_AXI_ERROR      = 4;
   localparam int STATUS_STREAM_ERROR   = 5;
+  localparam int STATUS_COMMAND_ERROR  = 6;
 
   // configuration as the core uses it, without the low bits that must be zero
   typedef struct packed {
diff -ru a/ivr_regs.sv b/ivr_regs.sv
--- a/ivr_regs.sv	2026-12-23 18:03:37.111452080 +0000
+++ b/ivr_regs.sv	2026-12-23 18:07:13.233678802 +0000
@@ -27,7 +27,8 @@
   input  logic        core_idle,
   input  logic        busy,
   input  logic        axi_error,
-  input  logic        stream_error
+  input  logic        stream_error,
+  input  logic        command_error
 );
 
   logic    req;
@@ -38,24 +39,25 @@
   logic    config_valid;
 
   ivr_regs_apb u_apb (
-    .clk               (apb_clk),
-    .rst_n             (apb_rst_n),
-    .psel              (apb_psel),
-    .penable           (apb_penable),
-    .pwrite            (apb_pwrite),
-    .paddr             (apb_paddr),
-    .pwdata            (apb_pwdata),
-    .prdata            (apb_prdata),
-    .pslverr           (apb_pslverr),
-    .req               (req),
-    .ack               (ack),
-    .commit_pending    (commit_pending),
-    .transfer          (transfer),
-    .core_rst_n        (core_rst_n),
-    .core_config_valid (config_valid),
-    .core_busy         (busy),
-    .core_axi_error    (axi_error),
-    .core_stream_error (stream_error)
+    .clk                (apb_clk),
+    .rst_n              (apb_rst_n),
+    .psel               (apb_psel),
+    .penable            (apb_penable),
+    .pwrite             (apb_pwrite),
+    .paddr              (apb_paddr),
+    .pwdata             (apb_pwdata),
+    .prdata             (apb_prdata),
+    .pslverr            (apb_pslverr),
+    .req                (req),
+    .ack                (ack),
+    .commit_pending     (commit_pending),
+    .transfer           (transfer),
+    .core_rst_n         (core_rst_n),
+    .core_config_valid  (config_valid),
+    .core_busy          (busy),
+    .core_axi_error     (axi_error),
+    .core_stream_error  (stream_error),
+    .core_command_error (command_error)
   );
 
   ivr_regs_core u_core (
diff -ru a/ivr_regs_apb.sv b/ivr_regs_apb.sv
--- a/ivr_regs_apb.sv	2026-12-23 18:03:37.111506733 +0000
+++ b/ivr_regs_apb.sv	2026-12-23 18:03:37.313994714 +0000
@@ -21,7 +21,8 @@
   input  logic        core_config_valid,
   input  logic        core_busy,
   input  logic        core_axi_error,
-  input  logic        core_stream_error
+  input  logic        core_stream_error,
+  input  logic        core_command_error
 );
 
   logic        access;
@@ -63,6 +64,7 @@
   logic        busy_seen;
   logic        axi_error_seen;
   logic        stream_error_seen;
+  logic        command_error_seen;
 
   // address decode
   assign access = psel & penable;
@@ -134,6 +136,7 @@
     status[STATUS_BUSY] = busy_seen;
     status[STATUS_AXI_ERROR] = axi_error_seen;
     status[STATUS_STREAM_ERROR] = stream_error_seen;
+    status[STATUS_COMMAND_ERROR] = command_error_seen;
   end
 
   always_comb begin
@@ -245,4 +248,10 @@
     .q   (stream_error_seen)
   );
 
+  ivr_sync u_command_error_sync (
+    .clk (clk),
+    .d   (core_command_error),
+    .q   (command_error_seen)
+  );
+
 endmodule
diff -ru a/ivr_seq.sv b/ivr_seq.sv
--- a/ivr_seq.sv	2026-12-23 18:03:37.112010156 +0000
+++ b/ivr_seq.sv	2026-12-23 18:03:37.310741321 +0000
@@ -29,6 +29,7 @@
   output logic         core_idle,
   output logic         busy,
   output logic         axi_error,
+  output logic         command_error,
   input  logic [1:0]   cur_ready,
   input  logic         credit_return,
   input  logic         resid_idle,
@@ -82,6 +83,24 @@
   end
 
   assign luma_edge_group = luma_x_limit[5:3];
+
+  // sticky command error
+  // The fields are compared straight from cmd_data, so that the flag needs no registered copy of
+  // the command. The command itself is taken as before (layer 3 as layer 2, rows clamped).
+  logic layer_invalid;
+  logic tile_outside;
+
+  assign layer_invalid = cmd_data[109:108] == 2'd3;
+  assign tile_outside = ({1'b0, cmd_data[101:96], 6'd0} >= cfg_pic_width) ||
+                        ({1'b0, cmd_data[107:102], 6'd0} >= cfg_pic_height);
+
+  always_ff @(posedge clk) begin
+    if (rst || cfg_apply) begin
+      command_error <= 1'b0;
+    end else if (cmd_valid && cmd_ready && (layer_invalid || tile_outside)) begin
+      command_error <= 1'b1;
+    end
+  end
   assign chroma_edge_byte = chroma_x_limit[4:0];
 
   // command queue and job pointers
