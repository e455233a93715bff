name,figure,value
tjd,bench_bits_per_cycle,2
tjd,bench_latency_cycles,780
tjd,cell_area_um2,9264.04
tjd,core_area_um2,23015.8
tjd,die_area_um2,24356.4
tjd,excepted_endpoints,316
tjd,exceptions,9
tjd,hold_slack_ns,0.01765
tjd,max_delays_ns,1.176
tjd,period_ns,1.176
tjd,power_mw,37.1332
tjd,setup_slack_ns,0.150409
tjd,synth_cells,51394
tjd,timed_endpoints,39751
tjd,wire_length_um,366449
tjd_950,bench_bits_per_cycle,2
tjd_950,bench_latency_cycles,780
tjd_950,cell_area_um2,9264.04
tjd_950,core_area_um2,23015.8
tjd_950,die_area_um2,24356.4
tjd_950,excepted_endpoints,316
tjd_950,exceptions,9
tjd_950,hold_slack_ns,0.01765
tjd_950,max_delays_ns,2.228
tjd_950,period_ns,1.052
tjd_950,power_mw,41.2084
tjd_950,setup_slack_ns,0.026409
tjd_950,synth_cells,51394
tjd_950,timed_endpoints,39751
tjd_950,wire_length_um,366449
tjd_trial,bench_bits_per_cycle,2
tjd_trial,bench_latency_cycles,780
tjd_trial,cell_area_um2,9212.81
tjd_trial,core_area_um2,23015.8
tjd_trial,die_area_um2,24356.4
tjd_trial,excepted_endpoints,316
tjd_trial,exceptions,9
tjd_trial,hold_slack_ns,0.016068
tjd_trial,max_delays_ns,1.176
tjd_trial,period_ns,1.176
tjd_trial,power_mw,36.6162
tjd_trial,setup_slack_ns,0.1489
tjd_trial,synth_cells,51099
tjd_trial,timed_endpoints,39761
tjd_trial,wire_length_um,358372
