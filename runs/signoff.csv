name,figure,value
redwing_nufft,bench_latency_cycles,7764
redwing_nufft,bench_process_cycles,7761
redwing_nufft,bench_window_end_ns,407628
redwing_nufft,bench_window_start_ns,87628
redwing_nufft,cell_area_um2,1.11711e+06
redwing_nufft,core_area_um2,3.86896e+06
redwing_nufft,die_area_um2,4.0541e+06
redwing_nufft,excepted_endpoints,5158
redwing_nufft,exceptions,21
redwing_nufft,hold_slack_ns,0.034266
redwing_nufft,max_delays_ns,48
redwing_nufft,period_ns,8
redwing_nufft,power_mw,48.4183
redwing_nufft,setup_slack_ns,0.242533
redwing_nufft,synth_cells,123935
redwing_nufft,timed_endpoints,40470
redwing_nufft,wire_length_um,3.87478e+06
