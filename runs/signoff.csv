name,figure,value
caracara,bench_bist_cycles,10248
caracara,bench_cycles,491281
caracara,bench_cycles_per_sample,2
caracara,bench_dropped_samples,0
caracara,bench_fft_cycles,2360
caracara,cell_area_um2,1.14355e+06
caracara,core_area_um2,3.52677e+06
caracara,die_area_um2,6.9696e+06
caracara,excepted_endpoints,16954
caracara,exceptions,26
caracara,hold_slack_ns,0.057473
caracara,max_delays_ns,48.474
caracara,multicycles,5
caracara,period_ns,8.474
caracara,power_mw,41.7176
caracara,setup_slack_ns,0.033856
caracara,synth_cells,115739
caracara,timed_endpoints,83493
caracara,wire_length_um,5.01105e+06
