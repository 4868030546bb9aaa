--- a/model/top_model.py
+++ b/model/top_model.py
@@ -9,7 +9,7 @@
 # Constants
 # ----------------------------------------------------------------------------
 
-ID_VALUE = 0x4C4B5301
+ID_VALUE = 0x4C4B5302
 CHANNELS = 4
 WINDOW_TAPS = 64
 FRAME_PERIODS = 32
--- a/tb/lokrum_ssc_tb.sv
+++ b/tb/lokrum_ssc_tb.sv
@@ -25,7 +25,7 @@
 
     localparam logic [31:0] CASE_MAGIC = 32'h4C4B5443;
     localparam logic [31:0] END_MAGIC  = 32'h454E4443;
-    localparam logic [31:0] ID_VALUE   = 32'h4C4B5301;
+    localparam logic [31:0] ID_VALUE   = 32'h4C4B5302;
 
     localparam logic [11:0] ADDRESS_ID      = 12'h000;
     localparam logic [11:0] ADDRESS_ENABLE  = 12'h004;
