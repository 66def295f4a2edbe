name,figure,value
corsica_bpm,bench_latency_cycles,48
corsica_bpm,bench_result_interval_cycles,16
corsica_bpm,cell_area_um2,1.25291e+06
corsica_bpm,core_area_um2,4.03962e+06
corsica_bpm,die_area_um2,4.30207e+06
corsica_bpm,die_aspect,2
corsica_bpm,excepted_endpoints,1272
corsica_bpm,exceptions,14
corsica_bpm,hold_slack_ns,0.053464
corsica_bpm,latency_spread_cycles,0
corsica_bpm,max_delays_ns,23.51
corsica_bpm,period_ns,8.51
corsica_bpm,power_mw,88.709
corsica_bpm,setup_slack_ns,0.090814
corsica_bpm,synth_cells,72563
corsica_bpm,timed_endpoints,39446
corsica_bpm,wire_length_um,3.9666e+06
corsica_bpm-compact,bench_latency_cycles,48
corsica_bpm-compact,bench_result_interval_cycles,16
corsica_bpm-compact,cell_area_um2,1.01836e+06
corsica_bpm-compact,core_area_um2,3.64115e+06
corsica_bpm-compact,die_area_um2,3.89105e+06
corsica_bpm-compact,die_aspect,2
corsica_bpm-compact,excepted_endpoints,1298
corsica_bpm-compact,exceptions,14
corsica_bpm-compact,hold_slack_ns,0.038025
corsica_bpm-compact,latency_spread_cycles,0
corsica_bpm-compact,max_delays_ns,23.51
corsica_bpm-compact,period_ns,8.51
corsica_bpm-compact,power_mw,63.7181
corsica_bpm-compact,setup_slack_ns,0.258081
corsica_bpm-compact,synth_cells,56373
corsica_bpm-compact,timed_endpoints,39597
corsica_bpm-compact,wire_length_um,3.5234e+06
corsica_bpm-eco,bench_latency_cycles,48
corsica_bpm-eco,bench_result_interval_cycles,16
corsica_bpm-eco,cell_area_um2,1.25787e+06
corsica_bpm-eco,core_area_um2,4.03962e+06
corsica_bpm-eco,die_area_um2,4.30207e+06
corsica_bpm-eco,die_aspect,2
corsica_bpm-eco,excepted_endpoints,1296
corsica_bpm-eco,exceptions,14
corsica_bpm-eco,hold_slack_ns,0.053672
corsica_bpm-eco,latency_spread_cycles,0
corsica_bpm-eco,max_delays_ns,23.51
corsica_bpm-eco,period_ns,8.51
corsica_bpm-eco,power_mw,88.9826
corsica_bpm-eco,setup_slack_ns,0.090508
corsica_bpm-eco,synth_cells,71231
corsica_bpm-eco,timed_endpoints,39596
corsica_bpm-eco,wire_length_um,4.06129e+06
corsica_bpm-low_power,bench_latency_cycles,48
corsica_bpm-low_power,bench_result_interval_cycles,16
corsica_bpm-low_power,cell_area_um2,1.02627e+06
corsica_bpm-low_power,core_area_um2,4.03962e+06
corsica_bpm-low_power,die_area_um2,4.30207e+06
corsica_bpm-low_power,die_aspect,2
corsica_bpm-low_power,excepted_endpoints,1298
corsica_bpm-low_power,exceptions,14
corsica_bpm-low_power,hold_slack_ns,0.040119
corsica_bpm-low_power,latency_spread_cycles,0
corsica_bpm-low_power,max_delays_ns,23.51
corsica_bpm-low_power,period_ns,8.51
corsica_bpm-low_power,power_mw,63.661
corsica_bpm-low_power,setup_slack_ns,0.224796
corsica_bpm-low_power,synth_cells,56373
corsica_bpm-low_power,timed_endpoints,39627
corsica_bpm-low_power,wire_length_um,3.27726e+06
corsica_bpm-release14,bench_latency_cycles,48
corsica_bpm-release14,bench_result_interval_cycles,16
corsica_bpm-release14,cell_area_um2,1.12496e+06
corsica_bpm-release14,core_area_um2,3.64115e+06
corsica_bpm-release14,die_area_um2,3.89105e+06
corsica_bpm-release14,die_aspect,2
corsica_bpm-release14,excepted_endpoints,1296
corsica_bpm-release14,exceptions,14
corsica_bpm-release14,hold_slack_ns,0.0448
corsica_bpm-release14,latency_spread_cycles,0
corsica_bpm-release14,max_delays_ns,23.51
corsica_bpm-release14,period_ns,8.51
corsica_bpm-release14,power_mw,64.3778
corsica_bpm-release14,setup_slack_ns,0.197989
corsica_bpm-release14,synth_cells,59536
corsica_bpm-release14,timed_endpoints,46186
corsica_bpm-release14,wire_length_um,3.68925e+06
