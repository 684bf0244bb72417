{
 "top": "tfa_top",
 "files": [
  "rtl/tfa_pkg.sv",
  "rtl/common/*.sv",
  "rtl/slice/*.sv",
  "rtl/top/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "ahb_hclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk_top",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "scan_clk_s0",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "scan_clk_s1",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "scan_clk_s2",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "scan_clk_s3",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ahb_hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tfa_top_tb",
  "files": [
   "tb/model/tfa_model_pkg.sv",
   "tb/top/tfa_top_bench_pkg.sv",
   "tb/top/tfa_top_tb.sv"
  ],
  "inc": [
   "tb/top"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=shift",
   "+test=core_reset",
   "+test=backpressure",
   "+test=saturation,workload_one_slice",
   "+test=registers",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=ranges",
   "+test=ahb_reset,read_bound",
   "+test=handshake_core,handshake_ahb",
   "+test=answer_reset"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/model/tfa_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "tfa_slice"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": null,
  "sdc": [
   "sdc/tfa_top_func.sdc"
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