# ============================================================================
# rtl.patch : release 1.3 test enable and revision ID
# ============================================================================

--- a/rtl/chan/ssc_chan.sv
+++ b/rtl/chan/ssc_chan.sv
@@ -36,6 +36,7 @@
     localparam int SUM_WIDTH  = $clog2(BLOCK_SAMPLES * 2048 + 1) + 1;
 
     logic                                 test_enable;
+    logic                                 unused_test_mode;
     logic                                 capture;
     logic                                 run_enabled;
     logic                                 strobe;
@@ -81,8 +82,10 @@
     logic                                 dump_bank;
     logic [1:0][63:0]                     bank_sum;
 
-    // Test controls
-    assign test_enable = scan_en | test_mode;
+    // Gates are held open in shift alone. test_mode has no load here and
+    // stays a port, so that the partition's pins do not change.
+    assign test_enable = scan_en;
+    assign unused_test_mode = test_mode;
 
     // Chains are stitched in the layout
     assign scan_out = '0;
--- a/rtl/top/apb_registers.sv
+++ b/rtl/top/apb_registers.sv
@@ -36,7 +36,8 @@
     output logic [3:0][15:0] cfg_threshold
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4C4B5301;
+    // Design code 0x4C4B53 and revision 0x02 (release 1.3)
+    localparam logic [31:0] ID_VALUE = 32'h4C4B5302;
 
     localparam logic [2:0] REG_TAPS      = 3'd0;
     localparam logic [2:0] REG_PERIODS   = 3'd1;
--- a/rtl/top/lokrum_ssc.sv
+++ b/rtl/top/lokrum_ssc.sv
@@ -71,7 +71,9 @@
         .apb_rst_n      (apb_rst_n)
     );
 
-    assign test_enable = scan_en || test_mode;
+    // Gates are held open in shift alone, so that a capture clocks only the
+    // groups whose condition is true. test_mode bypasses the resets only.
+    assign test_enable = scan_en;
 
     // The top's own chains are stitched in the layout, which also connects
     // scan_in[7:0] and scan_out[7:0]
