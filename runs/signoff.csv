name,figure,value
kws_decoder,bench_cycles,63817
kws_decoder,bench_finish_cycles,272
kws_decoder,bench_frame_cycles,292
kws_decoder,cell_area_um2,907280
kws_decoder,core_area_um2,4.43436e+06
kws_decoder,die_area_um2,4.53237e+06
kws_decoder,excepted_endpoints,2770
kws_decoder,exceptions,14
kws_decoder,hold_slack_ns,0.088803
kws_decoder,max_delays_ns,8
kws_decoder,period_ns,8.695
kws_decoder,power_mw,50.3038
kws_decoder,setup_slack_ns,1.40226
kws_decoder,synth_cells,33666
kws_decoder,timed_endpoints,37021
kws_decoder,wire_length_um,3.94958e+06
kws_decoder-eco,bench_cycles,63817
kws_decoder-eco,bench_finish_cycles,272
kws_decoder-eco,bench_frame_cycles,292
kws_decoder-eco,cell_area_um2,907280
kws_decoder-eco,core_area_um2,4.43436e+06
kws_decoder-eco,die_area_um2,4.53237e+06
kws_decoder-eco,excepted_endpoints,2774
kws_decoder-eco,exceptions,14
kws_decoder-eco,hold_slack_ns,0.088803
kws_decoder-eco,max_delays_ns,8
kws_decoder-eco,period_ns,8.695
kws_decoder-eco,power_mw,50.3061
kws_decoder-eco,setup_slack_ns,1.40091
kws_decoder-eco,synth_cells,33765
kws_decoder-eco,timed_endpoints,37031
kws_decoder-eco,wire_length_um,3.95496e+06
kws_decoder_130,bench_cycles,63817
kws_decoder_130,bench_finish_cycles,272
kws_decoder_130,bench_frame_cycles,292
kws_decoder_130,cell_area_um2,907280
kws_decoder_130,core_area_um2,4.43436e+06
kws_decoder_130,die_area_um2,4.53237e+06
kws_decoder_130,excepted_endpoints,2770
kws_decoder_130,exceptions,14
kws_decoder_130,hold_slack_ns,0.088803
kws_decoder_130,max_delays_ns,15.5
kws_decoder_130,period_ns,7.692
kws_decoder_130,power_mw,56.6733
kws_decoder_130,setup_slack_ns,0.399258
kws_decoder_130,synth_cells,33666
kws_decoder_130,timed_endpoints,37021
kws_decoder_130,wire_length_um,3.94958e+06
kws_decoder_130-eco,bench_cycles,63817
kws_decoder_130-eco,bench_finish_cycles,272
kws_decoder_130-eco,bench_frame_cycles,292
kws_decoder_130-eco,cell_area_um2,907280
kws_decoder_130-eco,core_area_um2,4.43436e+06
kws_decoder_130-eco,die_area_um2,4.53237e+06
kws_decoder_130-eco,excepted_endpoints,2774
kws_decoder_130-eco,exceptions,14
kws_decoder_130-eco,hold_slack_ns,0.088803
kws_decoder_130-eco,max_delays_ns,15.5
kws_decoder_130-eco,period_ns,7.692
kws_decoder_130-eco,power_mw,56.6756
kws_decoder_130-eco,setup_slack_ns,0.397911
kws_decoder_130-eco,synth_cells,33765
kws_decoder_130-eco,timed_endpoints,37031
kws_decoder_130-eco,wire_length_um,3.95496e+06
kws_decoder_compact,bench_cycles,63817
kws_decoder_compact,bench_finish_cycles,272
kws_decoder_compact,bench_frame_cycles,292
kws_decoder_compact,cell_area_um2,904702
kws_decoder_compact,core_area_um2,3.40589e+06
kws_decoder_compact,die_area_um2,3.49187e+06
kws_decoder_compact,excepted_endpoints,2770
kws_decoder_compact,exceptions,14
kws_decoder_compact,hold_slack_ns,0.090722
kws_decoder_compact,max_delays_ns,8
kws_decoder_compact,period_ns,8.695
kws_decoder_compact,power_mw,48.9894
kws_decoder_compact,setup_slack_ns,1.35509
kws_decoder_compact,synth_cells,33666
kws_decoder_compact,timed_endpoints,37021
kws_decoder_compact,wire_length_um,3.86131e+06
kws_decoder_compact-eco,bench_cycles,63817
kws_decoder_compact-eco,bench_finish_cycles,272
kws_decoder_compact-eco,bench_frame_cycles,292
kws_decoder_compact-eco,cell_area_um2,904702
kws_decoder_compact-eco,core_area_um2,3.40589e+06
kws_decoder_compact-eco,die_area_um2,3.49187e+06
kws_decoder_compact-eco,excepted_endpoints,2774
kws_decoder_compact-eco,exceptions,14
kws_decoder_compact-eco,hold_slack_ns,0.090804
kws_decoder_compact-eco,max_delays_ns,8
kws_decoder_compact-eco,period_ns,8.695
kws_decoder_compact-eco,power_mw,48.9917
kws_decoder_compact-eco,setup_slack_ns,1.35496
kws_decoder_compact-eco,synth_cells,33765
kws_decoder_compact-eco,timed_endpoints,37031
kws_decoder_compact-eco,wire_length_um,3.86698e+06
kws_decoder_compact_130,bench_cycles,63817
kws_decoder_compact_130,bench_finish_cycles,272
kws_decoder_compact_130,bench_frame_cycles,292
kws_decoder_compact_130,cell_area_um2,904702
kws_decoder_compact_130,core_area_um2,3.40589e+06
kws_decoder_compact_130,die_area_um2,3.49187e+06
kws_decoder_compact_130,excepted_endpoints,2770
kws_decoder_compact_130,exceptions,14
kws_decoder_compact_130,hold_slack_ns,0.090722
kws_decoder_compact_130,max_delays_ns,15.5
kws_decoder_compact_130,period_ns,7.692
kws_decoder_compact_130,power_mw,55.1886
kws_decoder_compact_130,setup_slack_ns,0.352085
kws_decoder_compact_130,synth_cells,33666
kws_decoder_compact_130,timed_endpoints,37021
kws_decoder_compact_130,wire_length_um,3.86131e+06
kws_decoder_compact_130-eco,bench_cycles,63817
kws_decoder_compact_130-eco,bench_finish_cycles,272
kws_decoder_compact_130-eco,bench_frame_cycles,292
kws_decoder_compact_130-eco,cell_area_um2,904702
kws_decoder_compact_130-eco,core_area_um2,3.40589e+06
kws_decoder_compact_130-eco,die_area_um2,3.49187e+06
kws_decoder_compact_130-eco,excepted_endpoints,2774
kws_decoder_compact_130-eco,exceptions,14
kws_decoder_compact_130-eco,hold_slack_ns,0.090804
kws_decoder_compact_130-eco,max_delays_ns,15.5
kws_decoder_compact_130-eco,period_ns,7.692
kws_decoder_compact_130-eco,power_mw,55.191
kws_decoder_compact_130-eco,setup_slack_ns,0.351959
kws_decoder_compact_130-eco,synth_cells,33765
kws_decoder_compact_130-eco,timed_endpoints,37031
kws_decoder_compact_130-eco,wire_length_um,3.86698e+06
