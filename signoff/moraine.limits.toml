# Moraine-RFI top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "rng_clk"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "rng_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "smp*"
modes = ["func", "bist"]
input_ns = [0.0, 5.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "pblank*"
modes = ["func", "bist"]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rng_in_*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rng_out_*"
modes = ["func", "bist"]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tms"
modes = ["func", "shift", "bist"]
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "bist"]
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "bist"]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_samples_per_kcycle"
min = 4000

[[goal]]
figure = "bench_blank_latency_cycles"
max = 6

# Outline at RTL freeze: two partitions at 52% starting utilization side by side with a 40 um channel,
# the spine between the two rows, and the margins that carry the supply taps
[[goal]]
figure = "die_area_um2"
max = 7420000
