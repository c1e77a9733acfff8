name,figure,value
mar,bench_band_from_ns,39058.3
mar,bench_band_to_ns,93292.1
mar,bench_bist_cycles,2715
mar,bench_cycles,123338
mar,bench_cycles_per_pixel,8.0234
mar,bench_solve_cycles,8
mar,cell_area_um2,8498.73
mar,core_area_um2,32962.2
mar,die_area_um2,33767.4
mar,excepted_endpoints,2087
mar,exceptions,31
mar,hold_slack_ns,0.006069
mar,max_delays_ns,14.943
mar,period_ns,0.943
mar,power_mw,64.0019
mar,setup_slack_ns,0.073741
mar,synth_cells,47160
mar,throughput_ratio,1.00293
mar,timed_endpoints,120144
mar,wire_length_um,362413
mar1200,bench_band_from_ns,39058.3
mar1200,bench_band_to_ns,93292.1
mar1200,bench_bist_cycles,2715
mar1200,bench_cycles,123338
mar1200,bench_cycles_per_pixel,8.0234
mar1200,bench_solve_cycles,8
mar1200,cell_area_um2,8498.73
mar1200,core_area_um2,32962.2
mar1200,die_area_um2,33767.4
mar1200,excepted_endpoints,2087
mar1200,exceptions,31
mar1200,hold_slack_ns,0.006069
mar1200,max_delays_ns,14.833
mar1200,period_ns,0.833
mar1200,power_mw,72.3198
mar1200,setup_slack_ns,0.022041
mar1200,synth_cells,47160
mar1200,throughput_ratio,1.00293
mar1200,timed_endpoints,120144
mar1200,wire_length_um,362413
mar2k,bench_band_from_ns,77684.6
mar2k,bench_band_to_ns,185994
mar2k,bench_bist_cycles,2715
mar2k,bench_cycles,246219
mar2k,bench_cycles_per_pixel,8.0117
mar2k,bench_solve_cycles,8
mar2k,cell_area_um2,9912.37
mar2k,core_area_um2,53277.4
mar2k,die_area_um2,54378.6
mar2k,excepted_endpoints,2169
mar2k,exceptions,31
mar2k,hold_slack_ns,0.006995
mar2k,max_delays_ns,14.943
mar2k,period_ns,0.943
mar2k,power_mw,102.774
mar2k,setup_slack_ns,0.132335
mar2k,synth_cells,54686
mar2k,throughput_ratio,1.00146
mar2k,timed_endpoints,146297
mar2k,wire_length_um,563383
mar2k1200,bench_band_from_ns,77684.6
mar2k1200,bench_band_to_ns,185994
mar2k1200,bench_bist_cycles,2715
mar2k1200,bench_cycles,246219
mar2k1200,bench_cycles_per_pixel,8.0117
mar2k1200,bench_solve_cycles,8
mar2k1200,cell_area_um2,9912.37
mar2k1200,core_area_um2,53277.4
mar2k1200,die_area_um2,54378.6
mar2k1200,excepted_endpoints,2169
mar2k1200,exceptions,31
mar2k1200,hold_slack_ns,0.006995
mar2k1200,max_delays_ns,14.833
mar2k1200,period_ns,0.833
mar2k1200,power_mw,116.062
mar2k1200,setup_slack_ns,0.041873
mar2k1200,synth_cells,54686
mar2k1200,throughput_ratio,1.00146
mar2k1200,timed_endpoints,146297
mar2k1200,wire_length_um,563383
