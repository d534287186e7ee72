--- a/rtl/fbc_core_regs.sv
+++ b/rtl/fbc_core_regs.sv
@@ -36,7 +36,11 @@
   input  logic                 mem_ready,
   input  logic                 flush_busy,
   input  logic                 host_busy,
-  input  logic                 marker_room
+  input  logic                 marker_room,
+
+  input  logic                 disp_restart,
+  input  logic                 disp_valid,
+  input  logic                 disp_ready
 );
 
   logic write;
@@ -45,6 +49,10 @@
   logic [31:0] mask_high;
   logic [31:0] committed_low;
   logic [31:0] read_value;
+  logic underrun_armed;
+  logic underrun_seen;
+  logic underrun_clear;
+  logic display_underrun;
 
   assign write = acc_valid && acc_write;
 
@@ -132,6 +140,22 @@
     end
   end
 
+  // Watch the display port for a request that finds no word
+  // The first transfer of a frame arms the watch, so the fill after a restart, after the enable and after
+  // the reset never counts. A set meets a clear with the set taking effect.
+  assign underrun_seen = disp_enable && underrun_armed && !disp_restart && disp_ready && !disp_valid;
+  assign underrun_clear = write && (acc_addr == REG_CONTROL) && acc_wdata[3];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      underrun_armed <= 1'b0;
+      display_underrun <= 1'b0;
+    end else begin
+      underrun_armed <= disp_enable && !disp_restart && (underrun_armed || (disp_valid && disp_ready));
+      display_underrun <= underrun_seen || (display_underrun && !underrun_clear);
+    end
+  end
+
   // Read the registers
   always_comb begin
     read_value = 32'd0;
@@ -146,7 +170,7 @@
         read_value = {16'd0, idle_limit};
       end
       REG_STATUS: begin
-        read_value = {27'd0, host_busy, flush_busy, mem_ready, clear_pending, misaligned};
+        read_value = {26'd0, display_underrun, host_busy, flush_busy, mem_ready, clear_pending, misaligned};
       end
       REG_DISP_BASE: begin
         read_value = 32'(disp_base);
--- a/rtl/kairouan_fbc.sv
+++ b/rtl/kairouan_fbc.sv
@@ -324,6 +324,7 @@
   logic                 flush_busy;
   logic                 host_busy;
   logic                 marker_room;
+  logic                 disp_flush;
 
   fbc_core_regs u_core_regs (
     .clk(core_clk),
@@ -354,7 +355,10 @@
     .mem_ready(mem_ready),
     .flush_busy(flush_busy),
     .host_busy(host_busy),
-    .marker_room(marker_room)
+    .marker_room(marker_room),
+    .disp_restart(disp_flush),
+    .disp_valid(disp_valid),
+    .disp_ready(disp_ready)
   );
 
   // Core to memory FIFOs
@@ -598,7 +602,6 @@
   // Display address generator
   logic disp_rsv_ok;
   logic disp_rsv_take;
-  logic disp_flush;
 
   fbc_display u_display (
     .clk(core_clk),
