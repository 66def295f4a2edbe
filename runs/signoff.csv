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
