# lokrum_ssc: correlator top level, specification limits
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "axis_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Die of the strip at or below the placed-area estimate of 6.6 mm2
[[goal]]
figure = "die_area_um2"
max = 6600000

[[goal]]
figure = "bench_sample_rate_ksps"
min = 4000

[[goal]]
figure = "bench_input_stalls"
max = 0

# Workload power of the whole design, partitions included, at or below 125 mW
[[goal]]
figure = "power_mw"
max = 125
