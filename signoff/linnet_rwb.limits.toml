kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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
name = "clk_link"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_bx"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [2.0, 5.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 5.6]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "trg_*"
modes = ["func"]
input_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_window_cycles"
max = 28

# Outline at RTL freeze: 4,570.08 x 2,286.90 um, twice as wide as tall, at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 10452000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02
