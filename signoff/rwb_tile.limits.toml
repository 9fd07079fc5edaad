kind = "block"
kit = "ihp-sg13g2"
cells = 50000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.234375]

[[timing.clock]]
name = "clk_hit"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Outline at RTL freeze: 1,112.64 x 1,848.42 um at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 2057000
