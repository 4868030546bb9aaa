# ============================================================================
# test.patch : release 1.3 ID in the top's testbench and model
# ============================================================================
# The patched testbench reads its cases from the patched copy of the sources,
# where the build writes the APB case again from the patched model.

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
@@ -205,9 +205,9 @@
 
         // the sweeps replay the enable sweep's segment
         if (test_name inside {"presetn_sweep", "count_sweep"})
-            path = "tests/cases/top_enable_sweep.hex";
+            path = "build/eco/source/tests/cases/top_enable_sweep.hex";
         else
-            path = {"tests/cases/top_", test_name, ".hex"};
+            path = {"build/eco/source/tests/cases/top_", test_name, ".hex"};
         for (int word = 0; word < CASE_WORDS; word++)
             case_mem[word] = '0;
         for (int channel = 0; channel < CHANNELS; channel++) begin
