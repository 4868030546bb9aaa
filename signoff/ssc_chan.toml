# ============================================================================
# ssc_chan.toml : sign-off configuration of the channel partition
# ============================================================================
include = ["signoff/ssc_chan.limits.toml", "signoff/ssc_chan.sources.toml"]
design = "designs/ssc_chan.json"

[files]
synth = "build/synth/ssc_chan.v"
def = "build/ssc_chan/final.def"
gds = "build/ssc_chan/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/ssc_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssc_chan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Derived in the partition's constraints. The top keeps 1.0 ns of its 3.5 ns
# sample budget for its port buffer and wire.
[[timing.port]]
name = "smp_*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "dump_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["cfg_taps[10]"]
reason = "the last tap is T - 1, which fits in ten bits for every legal T (64 to 1024), so the top bit of T never changes it"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates take scan_en alone and the partition has no reset synchronizer, so test_mode has no load; the port stays in the partition's interface"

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
# Power
# ----------------------------------------------------------------------------

[power]
mode = "func"
