name,figure,value
corsica_bpm,bench_latency_cycles,46
corsica_bpm,bench_result_interval_cycles,16
corsica_bpm,cell_area_um2,1.20779e+06
corsica_bpm,core_area_um2,4.03962e+06
corsica_bpm,die_area_um2,4.30207e+06
corsica_bpm,excepted_endpoints,1271
corsica_bpm,exceptions,14
corsica_bpm,hold_slack_ns,0.037809
corsica_bpm,latency_spread_cycles,0
corsica_bpm,max_delays_ns,23.51
corsica_bpm,period_ns,8.51
corsica_bpm,power_mw,88.5303
corsica_bpm,setup_slack_ns,-0.200825
corsica_bpm,synth_cells,72327
corsica_bpm,timed_endpoints,37297
corsica_bpm,wire_length_um,3.97851e+06
