name,figure,value
mar,bench_band_from_ns,39047
mar,bench_band_to_ns,93280.8
mar,bench_bist_cycles,2715
mar,bench_cycles,123338
mar,bench_cycles_per_pixel,8.0234
mar,bench_solve_cycles,8
mar,cell_area_um2,8359.27
mar,core_area_um2,32962.2
mar,die_area_um2,33767.4
mar,excepted_endpoints,2077
mar,exceptions,31
mar,hold_slack_ns,0.003605
mar,max_delays_ns,14.943
mar,period_ns,0.943
mar,power_mw,63.2086
mar,setup_slack_ns,0.041905
mar,synth_cells,46302
mar,throughput_ratio,1.00293
mar,timed_endpoints,120094
mar,wire_length_um,359173
mar-meco,bench_band_from_ns,39058.3
mar-meco,bench_band_to_ns,93292.1
mar-meco,bench_bist_cycles,2715
mar-meco,bench_cycles,123338
mar-meco,bench_cycles_per_pixel,8.0234
mar-meco,bench_solve_cycles,8
mar-meco,cell_area_um2,8359.27
mar-meco,core_area_um2,32962.2
mar-meco,die_area_um2,33767.4
mar-meco,excepted_endpoints,2087
mar-meco,exceptions,31
mar-meco,hold_slack_ns,0.003608
mar-meco,max_delays_ns,14.943
mar-meco,period_ns,0.943
mar-meco,power_mw,63.2117
mar-meco,setup_slack_ns,0.041905
mar-meco,synth_cells,46197
mar-meco,throughput_ratio,1.00293
mar-meco,timed_endpoints,120163
mar-meco,wire_length_um,359709
