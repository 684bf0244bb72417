include = ["signoff/tfa_top.limits.toml", "signoff/power_$workload.toml"]
design = "designs/tfa_top.json"
patience = 3

[files]
synth = "build/synth/tfa_top.v"
def = "build/pnr/top/final.def"
gds = "build/pnr/top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tfa_slice"
lef = "build/pnr/slice/views/tfa_slice.lef"
gds = "build/pnr/slice/final.gds"
lib = { slow = "build/pnr/slice/views/tfa_slice_slow.lib", typical = "build/pnr/slice/views/tfa_slice_typ.lib", fast = "build/pnr/slice/views/tfa_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["sdc/tfa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tfa_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/tfa_top_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties scan_out low"

# the workload that gives power and drop: func (the default) or shift
[vars]
workload = "func"
