# Moraine-RFI band partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at RTL freeze: the core at 52% starting utilization with its row and site margins
[[goal]]
figure = "die_area_um2"
max = 1372300
