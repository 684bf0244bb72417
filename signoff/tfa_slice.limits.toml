kind = "block"
kit = "ihp-sg13g2"
# ceiling at twice the slice's own estimate of 15,000 cells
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
ir_drop_pct = 0.3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# one segment every two cycles, back-to-back segments of one connection
[[goal]]
figure = "bench_slice_seg_per_kcycle"
min = 500

# first beat at the slice port to event at the slice port, worst slot parity, no contention
[[goal]]
figure = "bench_slice_latency_cycles"
max = 8

# outline fixed at RTL freeze: 1,332.48 x 956.34 um, 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1274400
