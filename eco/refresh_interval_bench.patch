--- a/design.json
+++ b/design.json
@@ -108,7 +108,7 @@
       "+test=collide +seed=5",
       "+test=banks +seed=6",
       "+test=mask_beat +seed=7",
-      "+test=refresh +seed=8 +retention_scale=36",
+      "+test=refresh +seed=8 +retention_scale=18",
       "+test=mixed +seed=9",
       "+test=host +seed=10",
       "+test=ring +seed=11",
--- a/tb/fbc_tb_pkg.sv
+++ b/tb/fbc_tb_pkg.sv
@@ -41,7 +41,7 @@
   localparam int DEFAULT_T_RC = 7;
   localparam int DEFAULT_T_MRD = 2;
   localparam int DEFAULT_CAS_LATENCY = 3;
-  localparam int DEFAULT_REFRESH_INTERVAL = 1500;
+  localparam int DEFAULT_REFRESH_INTERVAL = 750;
   localparam int DEFAULT_REFRESH_POSTPONE = 8;
   localparam int DEFAULT_ROW_OPEN_LIMIT = 10000;
   localparam int DEFAULT_WCB_IDLE = 1024;
@@ -50,6 +50,9 @@
   localparam int DEFAULT_DISP_HEIGHT = 480;
   localparam bit [5:0] NODE_ID = 6'h2A;
 
+  // SDRAM retention, 32 ms at 100 MHz
+  localparam longint RETENTION_CYCLES = 3_200_000;
+
   // Outcome of a ring frame as forwarded
   localparam int FRAME_DONE = 0;
   localparam int FRAME_REFUSED = 1;
--- a/tb/fbc_tb_sdram.sv
+++ b/tb/fbc_tb_sdram.sv
@@ -36,8 +36,8 @@
   int t_mrd = 2;
   int cas_latency_expected = 3;
   int row_open_limit = 10000;
-  int refresh_interval = 1500;
-  int refresh_postpone = 8;
+  int refresh_interval = DEFAULT_REFRESH_INTERVAL;
+  int refresh_postpone = DEFAULT_REFRESH_POSTPONE;
 
   // Allow a forced precharge to wait for a masked line write to finish
   int row_open_margin = 20;
@@ -49,10 +49,10 @@
   // not promised there and its check stands down
   bit debt_check = 1;
 
-  // A run with +retention_scale=S checks a window of 6,400,000 / S cycles with the refresh
+  // A run with +retention_scale=S checks a window of RETENTION_CYCLES / S cycles with the refresh
   // interval at its lower bound, and S is chosen so that the bound (4096 + postponed) x
   // interval + latency fits the window as it fits the full one.
-  longint retention_window = 6_400_000;
+  longint retention_window = RETENTION_CYCLES;
 
   bit enabled = 0;
   longint cycle = 0;
--- a/tb/fbc_tb_ring.sv
+++ b/tb/fbc_tb_ring.sv
@@ -44,6 +44,7 @@
   int frames_sent = 0;
   int frames_refused = 0;
   int frames_foreign = 0;
+  int writes_sent = 0;
 
   initial begin
     in_valid = 0;
@@ -176,6 +177,7 @@
     in_data = '0;
     frames_sent++;
     if (node != NODE_ID) frames_foreign++;
+    if (node == NODE_ID && op == RING_OP_WRITE) writes_sent++;
   endtask
 
   // Drive a run of bytes of any length with valid high, then one idle cycle
@@ -192,6 +194,7 @@
     in_data = '0;
     frames_sent++;
     if (bytes[0][5:0] != NODE_ID) frames_foreign++;
+    if (bytes[0][5:0] == NODE_ID && bytes[0][7:6] == RING_OP_WRITE) writes_sent++;
   endtask
 
   task automatic collect(input int number, output int status, output bit [31:0] data_out);
--- a/tb/kairouan_fbc_tb.sv
+++ b/tb/kairouan_fbc_tb.sv
@@ -14,6 +14,12 @@
   localparam int WCB_LINES = 32;
   localparam int REFRESH_INTERVAL_MIN = 43;
 
+  // Preemption latency of a refresh, the burst in progress and a precharge of all banks
+  localparam int REFRESH_LATENCY = 30;
+
+  // Largest retention scale at which the bound at the lowest interval still fits the scaled window
+  localparam int RETENTION_SCALE = int'(RETENTION_CYCLES / ((4096 + 8) * REFRESH_INTERVAL_MIN + REFRESH_LATENCY));
+
   localparam word_t FRONT_BUFFER = 23'h00_0000;
   localparam word_t BACK_BUFFER = 23'h08_0000;
   localparam word_t TEXTURES = 23'h20_0000;
@@ -344,6 +350,16 @@
     if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
   endtask
 
+  // Read back the refresh interval that a memory reset leaves
+  task automatic expect_refresh_reset(string what);
+    bit [31:0] value;
+    read_register(REG_REFRESH_INTERVAL, value);
+    if (value != DEFAULT_REFRESH_INTERVAL) begin
+      fail($sformatf("%s: REFRESH_INTERVAL reads %0d after the reset, its reset value is %0d", what, value,
+                     DEFAULT_REFRESH_INTERVAL));
+    end
+  endtask
+
   // Apply a larger timing value to the device model once the sequencer uses it
   task automatic set_timing(bit [7:0] address, int value);
     write_register(address, value);
@@ -526,6 +542,7 @@
     end
     if (pipe_wr_ready !== 1'b1) fail("pipe_wr_ready never rose after initialization");
     note($sformatf("memory initialized after %0d memory cycles", u_sdram.cycle));
+    expect_refresh_reset("power-up");
   endtask
 
   task automatic finish_run();
@@ -884,6 +901,7 @@
       // Access a memory-side register from the first ring cycle after the release
       write_register(REG_SLICE_HOST, 32'd130 + i);
       expect_register(REG_SLICE_HOST, 32'd130 + i, "write after a memory reset");
+      expect_refresh_reset($sformatf("reset_mem: memory reset %0d", i + 1));
       waited = 0;
       while (!memory_initialized && waited < 20000) begin
         @(negedge clk_mem);
@@ -1576,6 +1594,76 @@
     void'(reference::check_image("order image"));
   endtask
 
+  // Refresh spacing from the end of the initialization with every register at its reset value
+  // Only pipeline traffic runs, because the display and host ports need register writes. Refresh k after the
+  // initialization must come within (k + postponed) intervals and the preemption latency, which over 4096
+  // refreshes is the retention bound.
+  task automatic test_refresh_reset_values();
+    longint origin;
+    longint elapsed;
+    longint deadline;
+    int interval;
+    int postpone;
+    int owed;
+    int peak;
+    int next;
+    bit late_reported;
+    bit owed_reported;
+
+    interval = DEFAULT_REFRESH_INTERVAL;
+    postpone = DEFAULT_REFRESH_POSTPONE;
+    note($sformatf("refresh: spacing at the reset values, interval %0d and %0d postponed, with no register written",
+                   interval, postpone));
+    if ((4096 + postpone) * longint'(interval) + REFRESH_LATENCY > RETENTION_CYCLES) begin
+      fail($sformatf("refresh: the reset values give a bound of %0d cycles, retention allows %0d",
+                     (4096 + postpone) * longint'(interval) + REFRESH_LATENCY, RETENTION_CYCLES));
+    end
+
+    // Keep the pipeline slice busy so that refreshes are postponed
+    u_pipe.region_base = SCRATCH;
+    u_pipe.region_words = 16384;
+    u_pipe.line_percent = 100;
+    u_pipe.generate_traffic = 1;
+
+    // Follow every refresh since the initialization against its deadline
+    origin = u_sdram.mrs_cycle;
+    peak = 0;
+    late_reported = 0;
+    owed_reported = 0;
+    while (u_sdram.cycle - origin < 20 * interval) begin
+      @(negedge clk_mem);
+      elapsed = u_sdram.cycle - origin;
+      next = u_sdram.debt_done + 1;
+      deadline = longint'(next + postpone) * interval + REFRESH_LATENCY;
+      if (elapsed > deadline && !late_reported) begin
+        fail($sformatf("refresh: REFRESH %0d after the initialization still missing %0d cycles after it, the bound is %0d",
+                       next, elapsed, deadline));
+        late_reported = 1;
+      end
+      owed = int'(elapsed / interval) - u_sdram.debt_done;
+      if (owed > peak) peak = owed;
+      if (owed > postpone + 1 && !owed_reported) begin
+        fail($sformatf("refresh: %0d refreshes owed %0d cycles after the initialization, at most %0d", owed, elapsed,
+                       postpone + 1));
+        owed_reported = 1;
+      end
+      if (elapsed % 5000 == 0) begin
+        note($sformatf("refresh: %0d cycles after the initialization, %0d refreshes, peak owed %0d", elapsed,
+                       u_sdram.debt_done, peak));
+      end
+    end
+    u_pipe.generate_traffic = 0;
+    u_pipe.line_percent = 20;
+    wait_pipe_done("reset values");
+    note($sformatf("refresh: %0d refreshes in %0d cycles at the reset values, peak owed %0d", u_sdram.debt_done,
+                   u_sdram.cycle - origin, peak));
+
+    // Check that no register was written, so every refresh came from the reset values
+    if (u_ring.writes_sent != 0) begin
+      fail($sformatf("refresh: %0d register writes before the end of the reset-value run", u_ring.writes_sent));
+    end
+  endtask
+
   // Retention at a scaled window with the interval at its lower bound, postponement at its limit, intervals below
   // the bound, and a long single-row slice
   task automatic test_refresh();
@@ -1589,11 +1677,13 @@
     int host_reads;
     bit retention_done;
 
+    test_refresh_reset_values();
+
     // Keep the bound (4096 + 8) x interval + 30 within the scaled window, as it is at full scale
-    u_sdram.retention_window = 64'd6_400_000 / retention_scale;
+    u_sdram.retention_window = RETENTION_CYCLES / retention_scale;
     note($sformatf("refresh: retention window %0d cycles with the interval at its lower bound of %0d",
                    u_sdram.retention_window, REFRESH_INTERVAL_MIN));
-    if ((4096 + 8) * REFRESH_INTERVAL_MIN + 30 > u_sdram.retention_window) begin
+    if ((4096 + 8) * REFRESH_INTERVAL_MIN + REFRESH_LATENCY > u_sdram.retention_window) begin
       fail($sformatf("refresh: a retention scale of %0d leaves the window shorter than the bound at the lowest interval",
                      retention_scale));
     end
@@ -1633,7 +1723,7 @@
     write_register(REG_DISP_CONTROL, 32'h0);
     u_display.stop();
     u_sdram.final_checks();
-    u_sdram.retention_window = 6_400_000;
+    u_sdram.retention_window = RETENTION_CYCLES;
 
     note("refresh: postponement at its limit with a pipeline slice of 65535 cycles");
     write_register(REG_SLICE_PIPE, 16'hFFFF);
@@ -2408,7 +2498,7 @@
       "host": watchdog_ns = 4_000_000.0;
       default: watchdog_ns = 2_000_000.0;
     endcase
-    if (test == "refresh" && retention_scale == 1) retention_scale = 36;
+    if (test == "refresh" && retention_scale == 1) retention_scale = RETENTION_SCALE;
     note($sformatf("test %s, seed %0d, core period %0.3f ns", test, seed, core_period));
     power_up();
     case (test)
