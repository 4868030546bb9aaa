// ============================================================================
// lokrum_ssc.f : file list of the top-level testbench
// ============================================================================
// RTL modules are found by file name in their folders, one module a file.
+define+FUNCTIONAL
+libext+.sv
-y rtl/lib
-y rtl/chan
-y rtl/top
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.sv
// Tie and buffer cells that the RTL places, from the kit cell models
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/top/lokrum_ssc.sv
tb/lokrum_ssc_tb.sv
