--- a/rtl/fbc_pkg.sv
+++ b/rtl/fbc_pkg.sv
@@ -114,7 +114,7 @@
   localparam logic [4:0] RESET_T_RC = 5'd7;
   localparam logic [3:0] RESET_T_MRD = 4'd2;
   localparam logic [1:0] RESET_CAS_LATENCY = 2'd3;
-  localparam logic [15:0] RESET_REFRESH_INTERVAL = 16'd1500;
+  localparam logic [15:0] RESET_REFRESH_INTERVAL = 16'd750;
   localparam logic [3:0] RESET_REFRESH_POSTPONE = 4'd8;
   localparam logic [15:0] RESET_ROW_OPEN_LIMIT = 16'd10000;
   localparam logic [15:0] RESET_WCB_IDLE = 16'd1024;
