kind = "block"
kit = "ihp-sg13g2"
# ceiling at twice the top's own estimate of 15,000 cells
cells = 30000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% at 1.25 times the workload's power is 1.6% at its own power, shared as 1.3% top and 0.3% slice
[limits]
ir_drop_pct = 1.3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["ahb_hclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["scan_clk_top", "scan_clk_s0", "scan_clk_s1", "scan_clk_s2", "scan_clk_s3"]
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# each link's figure holds in both directions
[[timing.port]]
name = ["desc*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in the test modes
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# four ports of minimum frames, sustained
[[goal]]
figure = "bench_top_msps"
min = 5.95

# outline fixed at RTL freeze: 5,777.76 x 1,236.06 um
[[goal]]
figure = "die_area_um2"
max = 7141700

# four ports of minimum frames with every flow in one slice and two events a segment
[[goal]]
figure = "bench_top_one_slice_msps"
min = 5.95
