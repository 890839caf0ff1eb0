name,figure,value
caracara,bench_bist_cycles,10248
caracara,bench_cycles,491281
caracara,bench_cycles_per_sample,2
caracara,bench_dropped_samples,0
caracara,bench_fft_cycles,2360
caracara,cell_area_um2,1.12497e+06
caracara,core_area_um2,3.52677e+06
caracara,die_area_um2,6.9696e+06
caracara,excepted_endpoints,924
caracara,exceptions,20
caracara,hold_slack_ns,0.06434
caracara,max_delays_ns,8.474
caracara,multicycles,5
caracara,period_ns,8.474
caracara,power_mw,39.8934
caracara,setup_slack_ns,0.130527
caracara,synth_cells,117040
caracara,timed_endpoints,85560
caracara,wire_length_um,5.09944e+06
caracara_eco,bench_bist_cycles,10248
caracara_eco,bench_cycles,491281
caracara_eco,bench_cycles_per_sample,2
caracara_eco,bench_dropped_samples,0
caracara_eco,bench_fft_cycles,2360
caracara_eco,cell_area_um2,1.10508e+06
caracara_eco,core_area_um2,3.52677e+06
caracara_eco,die_area_um2,6.9696e+06
caracara_eco,excepted_endpoints,916
caracara_eco,exceptions,20
caracara_eco,hold_slack_ns,0.044089
caracara_eco,max_delays_ns,8.474
caracara_eco,multicycles,5
caracara_eco,period_ns,8.474
caracara_eco,power_mw,39.5325
caracara_eco,setup_slack_ns,0.130145
caracara_eco,synth_cells,115739
caracara_eco,timed_endpoints,85341
caracara_eco,wire_length_um,5.02085e+06
