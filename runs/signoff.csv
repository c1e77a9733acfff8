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
