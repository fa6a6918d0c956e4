name,figure,value
aphid_lane,cell_area_um2,339632
aphid_lane,core_area_um2,1.29207e+06
aphid_lane,die_area_um2,1.321e+06
aphid_lane,excepted_endpoints,2
aphid_lane,exceptions,3
aphid_lane,hold_slack_ns,0.102898
aphid_lane,max_delays_ns,0.8
aphid_lane,period_ns,7.692
aphid_lane,power_mw,35.5799
aphid_lane,setup_slack_ns,0.065474
aphid_lane,synth_cells,15864
aphid_lane,timed_endpoints,17015
aphid_lane,wire_length_um,1.00863e+06
aphid_ssp,cell_area_um2,730612
aphid_ssp,core_area_um2,8.45621e+06
aphid_ssp,die_area_um2,8.51566e+06
aphid_ssp,die_aspect_ratio,4
aphid_ssp,excepted_endpoints,669
aphid_ssp,exceptions,21
aphid_ssp,hold_slack_ns,0.127719
aphid_ssp,max_delays_ns,7.692
aphid_ssp,period_ns,7.692
aphid_ssp,setup_slack_ns,0.258739
aphid_ssp,synth_cells,35247
aphid_ssp,timed_endpoints,29250
aphid_ssp,wire_length_um,3.14374e+06
aphid_ssp_eco2,bench_correlator_mmac_per_s,1797
aphid_ssp_eco2,bench_measure_end_ns,1.20431e+06
aphid_ssp_eco2,bench_measure_start_ns,919388
aphid_ssp_eco2,cell_area_um2,721892
aphid_ssp_eco2,core_area_um2,8.45621e+06
aphid_ssp_eco2,die_area_um2,8.51566e+06
aphid_ssp_eco2,die_aspect_ratio,4
aphid_ssp_eco2,excepted_endpoints,445
aphid_ssp_eco2,exceptions,22
aphid_ssp_eco2,hold_slack_ns,0.059931
aphid_ssp_eco2,max_delays_ns,8.695
aphid_ssp_eco2,period_ns,8.695
aphid_ssp_eco2,power_mw,152.768
aphid_ssp_eco2,setup_slack_ns,0.815831
aphid_ssp_eco2,synth_cells,34132
aphid_ssp_eco2,timed_endpoints,23605
aphid_ssp_eco2,wire_length_um,3.1265e+06
