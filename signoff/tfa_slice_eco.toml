include = ["signoff/tfa_slice.limits.toml", "signoff/power_$workload.toml"]
design = "designs/tfa_slice_eco.json"

# release 1.2: the ECO'd slice, proved against the patched RTL resynthesized
[files]
synth = "build/eco/build/synth/tfa_slice.v"
def = "build/pnr/slice_eco/final.def"
gds = "build/pnr/slice_eco/final.gds"

# release 1.1's final slice, which the ECO starts from
[frozen]
start = "build/pnr/slice/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/tfa_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tfa_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/tfa_slice_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties scan_out low"
# port budgets derived from the top's structure: 30% of the period for the top's side of each link in func,
# scan ports included since each ends at a slice or top flop beside it, 40% of the shift period in the test modes, and -0.25 ns of insertion allowance on the min side
[[timing.port]]
name = ["rst_n", "seg_*", "evt_*", "cfg_*", "init_done"]
modes = ["func"]
input_ns = [-0.25, 2.6085]
output_ns = [-0.25, 2.6085]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.25, 2.6085]
output_ns = [-0.25, 2.6085]

# scan_en crosses the top's trunk after the tester's 40% at the top pin, which adds 2.5 ns of trunk and the
# 0.25 ns insertion allowance to its capture budget
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [-0.25, 10.75]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [-0.25, 8.0]
output_ns = [-0.25, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# the workload that gives power and drop: func (the default) or shift
[vars]
workload = "func"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain segment ends in a lockup latch, open while the slice clock is low, so the next phase takes the old bit"

[[allow]]
what = "constant_output"
names = ["evt_data[104]", "evt_data[105]", "evt_data[106]", "evt_data[118]", "evt_data[119]"]
reason = "bits 106 to 104 of the event record are zero, and the slice field (119 to 118) is 0 at the slice and filled in by the top's merge node"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test-mode logic of its own; the top's clock muxes and reset roots take test_mode, and the port keeps the slice's pins those of the plan"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in capture the tester drives rst_n through the top's reset roots with the scan clocks stopped, so its release needs no synchronizer; in func the top releases it on the slice clock"

# the ECO's own targets on the frozen figures: release 1.1's slice has 15,198
# cells, fill aside, so 2% is 303; every net whose pins the patch changes is
# routed again and no other, 455 as the ECO's placement stage counts them
[[goal]]
figure = "cells_added"
max = 303

[[goal]]
figure = "cells_removed"
max = 303

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 455
max = 455

# worst setup within 0.10 ns of release 1.1's +0.612 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.512
