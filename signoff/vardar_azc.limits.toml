kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 0.8
max_delay_ns = 10.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["line_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["pixel_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_line_cycles"
max = 1800

[[goal]]
figure = "swath_line_cycles"
value = "9 * bench_line_cycles + bench_last_tile_cycles"
max = 17241

# Outline fixed at RTL freeze: 4555.68 x 2464.56 um bounding box of the L, notch 1518.72 x 986.58 um
[[goal]]
figure = "die_area_um2"
max = 11227750
