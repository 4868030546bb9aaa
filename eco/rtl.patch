# ============================================================================
# rtl.patch : release 1.6 mode rule and revision ID
# ============================================================================

--- a/rtl/top/apb_registers.sv
+++ b/rtl/top/apb_registers.sv
@@ -36,10 +36,10 @@
     output logic [3:0][15:0] cfg_threshold
 );
 
-    // Design code 0x4C4B53 and revision 0x02 (release 1.3). A metal change
-    // of the revision cells must be copied into bits 7:0, so that the RTL
-    // stays equal to the layout.
-    localparam logic [31:0] ID_VALUE = 32'h4C4B5302;
+    // Design code 0x4C4B53 and revision 0x03 (release 1.6, a metal change
+    // of the revision cells). A metal change must be copied into bits 7:0,
+    // so that the RTL stays equal to the layout.
+    localparam logic [31:0] ID_VALUE = 32'h4C4B5303;
 
     localparam logic [2:0] REG_TAPS      = 3'd0;
     localparam logic [2:0] REG_PERIODS   = 3'd1;
--- a/rtl/top/mode_tracker.sv
+++ b/rtl/top/mode_tracker.sv
@@ -74,7 +74,8 @@
         .gclk        (prior_clk)
     );
 
-    // No reset: prior_1 is read from tap 1 on and prior_2 is zeroed at tap 0
+    // No reset: prior_1 is read from tap 1 on. prior_2 is still zeroed at
+    // tap 0, although no tap reads it before tap 2 from release 1.6 on.
     always_ff @(posedge prior_clk) begin
         prior_1 <= power_value;
         prior_2 <= power_first ? 16'd0 : prior_1;
@@ -86,19 +87,22 @@
     logic [15:0] candidate_power;
     logic [9:0]  candidate_tap;
 
-    // A tap is judged when its successor arrives, except tap R-1, which is
-    // judged on arrival against P(R) = 0. Both cannot hold in one cycle
-    // because the end rule needs P(R-1) > P(R-2).
-    assign rule_inner = (power_tap != 10'd0)
+    // A tap is judged when its successor arrives. Taps 0 and R-1 have a
+    // neighbour outside the range, so neither is ever a mode.
+    assign rule_inner = (power_tap > 10'd1)
                      && (power_tap <= search_last)
                      && (prior_1 >= threshold)
                      && (prior_1 > prior_2)
                      && (prior_1 >= power_value);
+
+    // The end rule of releases 1.0 to 1.5 still steers the candidate's data,
+    // as the multiplexers of the metal-only change do. That data is never
+    // stored, since the end rule excludes the inner rule.
     assign rule_end   = (power_tap == search_last)
                      && (power_value >= threshold)
                      && (power_value > prior_1);
 
-    assign candidate_valid = power_valid && (rule_inner || rule_end);
+    assign candidate_valid = power_valid && rule_inner;
     assign candidate_power = rule_end ? power_value : prior_1;
     assign candidate_tap   = rule_end ? power_tap : (power_tap - 10'd1);
 
