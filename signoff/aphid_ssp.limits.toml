kind = "block"
kit = "ihp-sg13g2"
cells = 27000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clk at 130 MHz, conv_clk = clk/2, ring_clk asynchronous at 25 MHz
[timing]
max_delay_ns = 7.692

[[timing.clock]]
name = "conv_clk"
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "conv_clk"
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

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

[[timing.port]]
name = "ping_*"
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "range_*"
modes = ["func"]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_correlator_mmac_per_s"
min = 2030

# outline at RTL freeze: a 4:1 strip around four lanes at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 8515660

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 3.999
max = 4.001

# power at the workload: the steady state over which the throughput is measured
[power]
workload = "test=workload"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"
