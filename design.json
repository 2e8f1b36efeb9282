{
 "top": "capelin",
 "files": [
  "rtl/cap_clock_gate.sv",
  "rtl/cap_gated_words.sv",
  "rtl/lane_mult.sv",
  "rtl/lane_accept.sv",
  "rtl/lane_hist_port.sv",
  "rtl/lane_ls.sv",
  "rtl/lane_gram.sv",
  "rtl/lane_recip.sv",
  "rtl/lane_apply.sv",
  "rtl/lane_slots.sv",
  "rtl/lane_result.sv",
  "rtl/eq_lane.sv",
  "rtl/cap_sram_512x64.sv",
  "rtl/cap_sram_256x32.sv",
  "rtl/cap_reset_sync.sv",
  "rtl/cap_ingress_skid.sv",
  "rtl/cap_ingress.sv",
  "rtl/cap_dist_config.sv",
  "rtl/cap_dist.sv",
  "rtl/cap_xbar.sv",
  "rtl/cap_hist_bank.sv",
  "rtl/cap_collect.sv",
  "rtl/cap_idft.sv",
  "rtl/cap_combine.sv",
  "rtl/cap_acc_bank.sv",
  "rtl/cap_egress.sv",
  "rtl/capelin.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "capelin_tb",
  "files": [
   "tb/hist_monitor.sv",
   "tb/capelin_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=reset +seed=3",
   "+test=config +seed=4",
   "+test=users +seed=5",
   "+test=sizes +seed=6",
   "+test=repeat +seed=7",
   "+test=backpressure +seed=8",
   "+test=cut +seed=9",
   "+test=resets +seed=10",
   "+test=extremes +seed=11"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/capelin_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "eq_lane"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/capelin/config.mk",
  "sdc": [
   "constraints/capelin_func.sdc"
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