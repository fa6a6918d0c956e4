kind = "block"
kit = "ihp-sg13g2"
cells = 33000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clk at 130 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# outline at RTL freeze: the lane's core holds its cells and three SRAMs at 54%
[[goal]]
figure = "die_area_um2"
max = 1321000

# power at the workload: the sustained run, 1,000 taps with noise on both sides
[power]
workload = "test=full,lane_id=1"
