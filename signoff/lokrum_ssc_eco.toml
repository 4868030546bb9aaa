# ============================================================================
# lokrum_ssc_eco.toml : sign-off of the top's metal-only ECO
# ============================================================================
include = ["signoff/lokrum_ssc.limits.toml", "signoff/lokrum_ssc.sources.toml"]
design = "designs/lokrum_ssc_eco.json"

[files]
synth = "build/eco/synth/lokrum_ssc.v"
def = "build/eco/lokrum_ssc/final.def"
gds = "build/eco/lokrum_ssc/final.gds"

# ----------------------------------------------------------------------------
# Release 1.5's layout
# ----------------------------------------------------------------------------

# Spare cells are rewired in metal and via layers alone. Every cell, fill
# and decoupling included, keeps its master and place, and the partitions'
# pins, the outline, the clock tree and the supply layers above Metal5 stay
# as they are.
[frozen]
start = "build/lokrum_ssc/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "ports", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change of release 1.5's routed top"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets whose pins change (specification, section 14.2)
[[goal]]
figure = "nets_rerouted"
max = 43

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/lokrum_ssc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lokrum_ssc_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The locked limits give the sample, stream and APB budgets.
# The same budgets hold in shift mode, where test mode also makes both resets
# ordinary inputs of their clocks.
[[timing.port]]
name = "smp*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "axis_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Kit copy without the withdrawn two-port SRAM
# ----------------------------------------------------------------------------

[platform]
lef = ["build/kit/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "build/kit/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["build/kit/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["build/kit/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

[[corner]]
name = "slow_1p08V_125C"
lib = ["build/kit/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["build/kit/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["build/kit/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/kit/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "build/kit/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "build/kit/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Hardened partition, placed four times
[[macro]]
name = "ssc_chan"
lef = "build/ssc_chan/views/ssc_chan.lef"
gds = "build/ssc_chan/views/ssc_chan.gds"
lib = { slow = "build/ssc_chan/views/ssc_chan_slow.lib", typical = "build/ssc_chan/views/ssc_chan_typ.lib", fast = "build/ssc_chan/views/ssc_chan_fast.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field above bit 27, and the interface datasheet ignores bits outside the fields on write"

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

# test_mode stays free, so that a clock gate whose test enable takes it
# differs from the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by the layout flow; functional mode holds scan_en at 0"

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.enable_reg"]
reason = "each ENABLE bit crosses to clk as a level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.g_config[*].taps", "u_apb.g_config[*].periods", "u_apb.g_config[*].degree", "u_apb.g_config[*].poly", "u_apb.g_config[*].seed", "u_apb.g_config[*].dshift", "u_apb.g_config[*].pshift", "u_apb.g_config[*].fshift", "u_apb.g_config[*].threshold"]
reason = "a channel's configuration cannot be written while its ENABLE bit is set, and is used on clk only behind the synchronized enable, which reaches clk at least 40 ns after the last write"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_drops_count.gray", "u_apb.g_counts[*].u_dumps_count.gray", "u_apb.g_counts[*].u_stalls_count.gray", "u_apb.g_counts[*].u_epochs_count.gray", "u_apb.g_counts[*].u_skips_count.gray"]
reason = "Gray-coded counts that step by at most one a clk cycle; each bit has a two-flop synchronizer on pclk, and the APB copy follows only when two samples agree"

[[crossing]]
scheme = "synchroniser"
from = ["u_chan*.sts_running"]
reason = "the partitions' running levels reach the RUNNING register through two-flop synchronizers on pclk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets off during shift"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode = "func"
