name,figure,value
htj2k_decoder,bench_cycles,444394
htj2k_decoder,bench_output_samples_per_cycle,1.1665
htj2k_decoder,cell_area_um2,1.29011e+06
htj2k_decoder,core_area_um2,4.91347e+06
htj2k_decoder,die_area_um2,5.01697e+06
htj2k_decoder,excepted_endpoints,11679
htj2k_decoder,exceptions,12
htj2k_decoder,hold_slack_ns,0.066255
htj2k_decoder,max_delays_ns,68.474
htj2k_decoder,period_ns,8.474
htj2k_decoder,power_mw,64.541
htj2k_decoder,setup_slack_ns,0.773764
htj2k_decoder,synth_cells,51496
htj2k_decoder,timed_endpoints,82468
htj2k_decoder,wire_length_um,5.33288e+06
htj2k_decoder-eco,bench_cycles,444394
htj2k_decoder-eco,bench_output_samples_per_cycle,1.1665
htj2k_decoder-eco,cell_area_um2,1.29011e+06
htj2k_decoder-eco,core_area_um2,4.91347e+06
htj2k_decoder-eco,die_area_um2,5.01697e+06
htj2k_decoder-eco,excepted_endpoints,11695
htj2k_decoder-eco,exceptions,12
htj2k_decoder-eco,hold_slack_ns,0.066133
htj2k_decoder-eco,max_delays_ns,68.474
htj2k_decoder-eco,period_ns,8.474
htj2k_decoder-eco,power_mw,64.5892
htj2k_decoder-eco,setup_slack_ns,0.678411
htj2k_decoder-eco,synth_cells,51675
htj2k_decoder-eco,timed_endpoints,82513
htj2k_decoder-eco,wire_length_um,5.34325e+06
