{
 "top": "aphid_ssp",
 "files": [
  "build/aphid_ssp_eco2/src/rtl/clock_gate.sv",
  "build/aphid_ssp_eco2/src/rtl/clock_buffer.sv",
  "build/aphid_ssp_eco2/src/rtl/synchronizer.sv",
  "build/aphid_ssp_eco2/src/rtl/reset_sync.sv",
  "build/aphid_ssp_eco2/src/rtl/sram_sp_512x64.sv",
  "build/aphid_ssp_eco2/src/rtl/sram_sp_512x32.sv",
  "build/aphid_ssp_eco2/src/rtl/sram_dp_256x32.sv",
  "build/aphid_ssp_eco2/src/rtl/lane_cmac.sv",
  "build/aphid_ssp_eco2/src/rtl/lane_ddc.sv",
  "build/aphid_ssp_eco2/src/rtl/lane_corr.sv",
  "build/aphid_ssp_eco2/src/rtl/lane_cfg.sv",
  "build/aphid_ssp_eco2/src/rtl/lane_link.sv",
  "build/aphid_ssp_eco2/src/rtl/aphid_lane.sv",
  "build/aphid_ssp_eco2/src/rtl/canc_saturate.sv",
  "build/aphid_ssp_eco2/src/rtl/canc_envelope.sv",
  "build/aphid_ssp_eco2/src/rtl/canc_cmul.sv",
  "build/aphid_ssp_eco2/src/rtl/canc_decide.sv",
  "build/aphid_ssp_eco2/src/rtl/canc_threshold.sv",
  "build/aphid_ssp_eco2/src/rtl/canceller.sv",
  "build/aphid_ssp_eco2/src/rtl/conv_if.sv",
  "build/aphid_ssp_eco2/src/rtl/ring_fifo.sv",
  "build/aphid_ssp_eco2/src/rtl/ring_node.sv",
  "build/aphid_ssp_eco2/src/rtl/centre_node.sv",
  "build/aphid_ssp_eco2/src/rtl/motion.sv",
  "build/aphid_ssp_eco2/src/rtl/rx_converter.sv",
  "build/aphid_ssp_eco2/src/rtl/aphid_ssp.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.695,
   "target_ns": 8.695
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
   "build/aphid_ssp_eco2/src/tb/aphid_bench_pkg.sv",
   "build/aphid_ssp_eco2/src/tb/rx_converter_feed_pkg.sv",
   "build/aphid_ssp_eco2/src/tb/aphid_ssp_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/aphid_ssp_eco2/src/tests/cases"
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
  "claimed": 1797.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}