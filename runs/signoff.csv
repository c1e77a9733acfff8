name,figure,value
mar,bench_band_from_ns,39034.8
mar,bench_band_to_ns,93268.6
mar,bench_bist_cycles,2715
mar,bench_cycles,123338
mar,bench_cycles_per_pixel,8.0234
mar,bench_solve_cycles,8
mar,cell_area_um2,8696.47
mar,core_area_um2,32962.2
mar,die_area_um2,33767.4
mar,excepted_endpoints,2007
mar,exceptions,31
mar,hold_slack_ns,0.009108
mar,max_delays_ns,14.943
mar,period_ns,0.943
mar,power_mw,68.2868
mar,setup_slack_ns,0.047651
mar,synth_cells,48125
mar,throughput_ratio,1.00293
mar,timed_endpoints,119509
mar,wire_length_um,347819
mar-eco,bench_band_from_ns,39047
mar-eco,bench_band_to_ns,93280.8
mar-eco,bench_bist_cycles,2715
mar-eco,bench_cycles,123338
mar-eco,bench_cycles_per_pixel,8.0234
mar-eco,bench_solve_cycles,8
mar-eco,cell_area_um2,8734.09
mar-eco,core_area_um2,32962.2
mar-eco,die_area_um2,33767.4
mar-eco,excepted_endpoints,2077
mar-eco,exceptions,31
mar-eco,hold_slack_ns,0.009108
mar-eco,max_delays_ns,14.943
mar-eco,period_ns,0.943
mar-eco,power_mw,68.3351
mar-eco,setup_slack_ns,0.047652
mar-eco,synth_cells,48567
mar-eco,throughput_ratio,1.00293
mar-eco,timed_endpoints,119859
mar-eco,wire_length_um,354590
