# ssc_chan: channel correlator partition, specification limits
kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at 63% starting utilization, with room for the banks' halos
[[goal]]
figure = "die_area_um2"
max = 830000

[[goal]]
figure = "bench_dump_latency_cycles"
max = 7

[[goal]]
figure = "bench_tap_stalls"
max = 0

# Workload power at or below 26.8 mW with clock gating throughout
[[goal]]
figure = "power_mw"
max = 26.8
