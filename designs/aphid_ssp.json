{
 "top": "aphid_ssp",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/clock_buffer.sv",
  "rtl/synchronizer.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_sp_512x64.sv",
  "rtl/sram_sp_512x32.sv",
  "rtl/sram_dp_256x32.sv",
  "rtl/lane_cmac.sv",
  "rtl/lane_ddc.sv",
  "rtl/lane_corr.sv",
  "rtl/lane_cfg.sv",
  "rtl/lane_link.sv",
  "rtl/aphid_lane.sv",
  "rtl/canc_saturate.sv",
  "rtl/canc_envelope.sv",
  "rtl/canc_cmul.sv",
  "rtl/canc_decide.sv",
  "rtl/canc_threshold.sv",
  "rtl/canceller.sv",
  "rtl/conv_if.sv",
  "rtl/ring_fifo.sv",
  "rtl/ring_node.sv",
  "rtl/centre_node.sv",
  "rtl/motion.sv",
  "rtl/rx_converter.sv",
  "rtl/aphid_ssp.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.692,
   "target_ns": 7.692
  },
  {
   "port": "ring_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "aphid_ssp_tb",
  "files": [
   "tb/aphid_bench_pkg.sv",
   "tb/rx_converter_feed_pkg.sv",
   "tb/aphid_ssp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=targets",
   "+test=stopped",
   "+test=leak_lag0",
   "+test=negative_lag",
   "+test=eight",
   "+test=margin",
   "+test=motion",
   "+test=stall",
   "+test=reset_clk",
   "+test=reset_ring",
   "+test=reset_both"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/aphid_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "rx_converter",
  "aphid_lane"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/aphid_ssp.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_correlator_mmac_per_s",
  "claimed": 2031.3
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}