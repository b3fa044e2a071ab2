name,figure,value
htj2k_decoder,bench_cycles,444394
htj2k_decoder,bench_output_samples_per_cycle,1.1665
htj2k_decoder,cell_area_um2,1.30668e+06
htj2k_decoder,core_area_um2,4.91347e+06
htj2k_decoder,die_area_um2,5.01697e+06
htj2k_decoder,excepted_endpoints,11695
htj2k_decoder,exceptions,12
htj2k_decoder,hold_slack_ns,0.067533
htj2k_decoder,max_delays_ns,68.474
htj2k_decoder,period_ns,8.474
htj2k_decoder,power_mw,65.7569
htj2k_decoder,setup_slack_ns,1.10649
htj2k_decoder,synth_cells,51804
htj2k_decoder,timed_endpoints,82504
htj2k_decoder,wire_length_um,5.24167e+06
htj2k_decoder_130,bench_cycles,444394
htj2k_decoder_130,bench_output_samples_per_cycle,1.1665
htj2k_decoder_130,cell_area_um2,1.30668e+06
htj2k_decoder_130,core_area_um2,4.91347e+06
htj2k_decoder_130,die_area_um2,5.01697e+06
htj2k_decoder_130,excepted_endpoints,11695
htj2k_decoder_130,exceptions,12
htj2k_decoder_130,hold_slack_ns,0.067533
htj2k_decoder_130,max_delays_ns,67.692
htj2k_decoder_130,period_ns,7.692
htj2k_decoder_130,power_mw,72.3952
htj2k_decoder_130,setup_slack_ns,0.324493
htj2k_decoder_130,synth_cells,51804
htj2k_decoder_130,timed_endpoints,82504
htj2k_decoder_130,wire_length_um,5.24167e+06
htj2k_decoder_compact,bench_cycles,444394
htj2k_decoder_compact,bench_output_samples_per_cycle,1.1665
htj2k_decoder_compact,cell_area_um2,1.28342e+06
htj2k_decoder_compact,core_area_um2,3.79962e+06
htj2k_decoder_compact,die_area_um2,3.89105e+06
htj2k_decoder_compact,excepted_endpoints,11695
htj2k_decoder_compact,exceptions,12
htj2k_decoder_compact,hold_slack_ns,0.076018
htj2k_decoder_compact,max_delays_ns,67.692
htj2k_decoder_compact,period_ns,7.692
htj2k_decoder_compact,power_mw,70.4192
htj2k_decoder_compact,setup_slack_ns,0.348091
htj2k_decoder_compact,synth_cells,51804
htj2k_decoder_compact,timed_endpoints,82504
htj2k_decoder_compact,wire_length_um,4.74828e+06
