{
 "top": "aphid_lane",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/sram_sp_512x64.sv",
  "rtl/sram_sp_512x32.sv",
  "rtl/lane_cmac.sv",
  "rtl/lane_ddc.sv",
  "rtl/lane_corr.sv",
  "rtl/lane_cfg.sv",
  "rtl/lane_link.sv",
  "rtl/aphid_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.692,
   "target_ns": 7.692
  }
 ],
 "reset": {
  "port": "rst_in_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "aphid_lane_tb",
  "files": [
   "tb/aphid_bench_pkg.sv",
   "tb/aphid_lane_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=basic +lane_id=0",
   "+test=full +lane_id=1",
   "+test=registers +lane_id=2",
   "+test=midframe +lane_id=3",
   "+test=chain +lane_id=1",
   "+test=chain +lane_id=2",
   "+test=ring +lane_id=0",
   "+test=reset +lane_id=3"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/aphid_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/aphid_lane.func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}