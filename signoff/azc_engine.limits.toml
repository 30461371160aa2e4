kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8
max_delay_ns = 10.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Outline fixed at RTL freeze: 1406.40 x 1202.04 um, from 52% utilization of the engine's rows
[[goal]]
figure = "die_area_um2"
max = 1690550
