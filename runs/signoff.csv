name,figure,value
htj2k_decoder,bench_cycles,444401
htj2k_decoder,bench_output_samples_per_cycle,1.1665
htj2k_decoder,cell_area_um2,1.36081e+06
htj2k_decoder,core_area_um2,4.91347e+06
htj2k_decoder,die_area_um2,5.01697e+06
htj2k_decoder,excepted_endpoints,13115
htj2k_decoder,exceptions,13
htj2k_decoder,hold_slack_ns,0.082755
htj2k_decoder,max_delays_ns,68.474
htj2k_decoder,period_ns,8.474
htj2k_decoder,power_mw,66.1796
htj2k_decoder,setup_slack_ns,1.24843
htj2k_decoder,synth_cells,54064
htj2k_decoder,timed_endpoints,90172
htj2k_decoder,wire_length_um,5.6417e+06
htj2k_decoder_130,bench_cycles,444401
htj2k_decoder_130,bench_output_samples_per_cycle,1.1665
htj2k_decoder_130,cell_area_um2,1.36081e+06
htj2k_decoder_130,core_area_um2,4.91347e+06
htj2k_decoder_130,die_area_um2,5.01697e+06
htj2k_decoder_130,excepted_endpoints,13115
htj2k_decoder_130,exceptions,13
htj2k_decoder_130,hold_slack_ns,0.082755
htj2k_decoder_130,max_delays_ns,67.692
htj2k_decoder_130,period_ns,7.692
htj2k_decoder_130,power_mw,72.8585
htj2k_decoder_130,setup_slack_ns,0.46643
htj2k_decoder_130,synth_cells,54064
htj2k_decoder_130,timed_endpoints,90172
htj2k_decoder_130,wire_length_um,5.6417e+06
htj2k_decoder_compact,bench_cycles,444401
htj2k_decoder_compact,bench_output_samples_per_cycle,1.1665
htj2k_decoder_compact,cell_area_um2,1.34509e+06
htj2k_decoder_compact,core_area_um2,3.79962e+06
htj2k_decoder_compact,die_area_um2,3.89105e+06
htj2k_decoder_compact,excepted_endpoints,13115
htj2k_decoder_compact,exceptions,13
htj2k_decoder_compact,hold_slack_ns,0.055493
htj2k_decoder_compact,max_delays_ns,67.692
htj2k_decoder_compact,period_ns,7.692
htj2k_decoder_compact,power_mw,70.6837
htj2k_decoder_compact,setup_slack_ns,0.214865
htj2k_decoder_compact,synth_cells,54064
htj2k_decoder_compact,timed_endpoints,90172
htj2k_decoder_compact,wire_length_um,5.03837e+06
