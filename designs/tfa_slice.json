{
 "top": "tfa_slice",
 "files": [
  "rtl/tfa_pkg.sv",
  "rtl/common/tfa_clock_gate.sv",
  "rtl/common/tfa_sram_512x64.sv",
  "rtl/slice/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "tfa_slice_tb",
  "files": [
   "tb/model/tfa_model_pkg.sv",
   "tb/slice/tfa_slice_tb_pkg.sv",
   "tb/slice/tfa_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=shift",
   "+test=collide",
   "+test=cfg_saturated",
   "+test=depth",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=bidir,far_ooo",
   "+test=stall",
   "+test=ranges",
   "+test=passes",
   "+test=zero_window"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/model/tfa_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": null,
  "sdc": [
   "sdc/tfa_slice_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}