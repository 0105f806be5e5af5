name,figure,value
kws_decoder,bench_cycles,63817
kws_decoder,bench_finish_cycles,272
kws_decoder,bench_frame_cycles,292
kws_decoder,cell_area_um2,872164
kws_decoder,core_area_um2,4.43579e+06
kws_decoder,die_area_um2,4.53382e+06
kws_decoder,excepted_endpoints,2758
kws_decoder,exceptions,14
kws_decoder,hold_slack_ns,0.073184
kws_decoder,max_delays_ns,8
kws_decoder,period_ns,8.695
kws_decoder,power_mw,72.2027
kws_decoder,setup_slack_ns,0.775811
kws_decoder,synth_cells,33728
kws_decoder,timed_endpoints,36883
kws_decoder,wire_length_um,3.97315e+06
kws_decoder-eco,bench_cycles,63817
kws_decoder-eco,bench_finish_cycles,272
kws_decoder-eco,bench_frame_cycles,292
kws_decoder-eco,cell_area_um2,873133
kws_decoder-eco,core_area_um2,4.43579e+06
kws_decoder-eco,die_area_um2,4.53382e+06
kws_decoder-eco,eco_cells_added_or_moved,149
kws_decoder-eco,excepted_endpoints,2762
kws_decoder-eco,exceptions,14
kws_decoder-eco,hold_slack_ns,0.073184
kws_decoder-eco,max_delays_ns,8
kws_decoder-eco,period_ns,8.695
kws_decoder-eco,power_mw,72.2267
kws_decoder-eco,setup_slack_ns,0.775819
kws_decoder-eco,synth_cells,33598
kws_decoder-eco,timed_endpoints,36907
kws_decoder-eco,wire_length_um,3.98939e+06
