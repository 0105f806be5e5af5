name,figure,value
kws_decoder,bench_cycles,63817
kws_decoder,bench_finish_cycles,272
kws_decoder,bench_frame_cycles,292
kws_decoder,cell_area_um2,909082
kws_decoder,core_area_um2,4.43436e+06
kws_decoder,die_area_um2,4.53237e+06
kws_decoder,excepted_endpoints,2770
kws_decoder,exceptions,14
kws_decoder,hold_slack_ns,0.103981
kws_decoder,max_delays_ns,8
kws_decoder,period_ns,8.695
kws_decoder,power_mw,49.2358
kws_decoder,setup_slack_ns,1.29993
kws_decoder,synth_cells,33664
kws_decoder,timed_endpoints,37149
kws_decoder,wire_length_um,3.88681e+06
kws_decoder-eco,bench_cycles,63817
kws_decoder-eco,bench_finish_cycles,272
kws_decoder-eco,bench_frame_cycles,292
kws_decoder-eco,cell_area_um2,909082
kws_decoder-eco,core_area_um2,4.43436e+06
kws_decoder-eco,die_area_um2,4.53237e+06
kws_decoder-eco,excepted_endpoints,2774
kws_decoder-eco,exceptions,14
kws_decoder-eco,hold_slack_ns,0.104037
kws_decoder-eco,max_delays_ns,8
kws_decoder-eco,period_ns,8.695
kws_decoder-eco,power_mw,49.2381
kws_decoder-eco,setup_slack_ns,1.29993
kws_decoder-eco,synth_cells,33739
kws_decoder-eco,timed_endpoints,37159
kws_decoder-eco,wire_length_um,3.89283e+06
kws_decoder_130,bench_cycles,63817
kws_decoder_130,bench_finish_cycles,272
kws_decoder_130,bench_frame_cycles,292
kws_decoder_130,cell_area_um2,909082
kws_decoder_130,core_area_um2,4.43436e+06
kws_decoder_130,die_area_um2,4.53237e+06
kws_decoder_130,excepted_endpoints,2770
kws_decoder_130,exceptions,14
kws_decoder_130,hold_slack_ns,0.103981
kws_decoder_130,max_delays_ns,15.5
kws_decoder_130,period_ns,7.692
kws_decoder_130,power_mw,55.4682
kws_decoder_130,setup_slack_ns,0.296928
kws_decoder_130,synth_cells,33664
kws_decoder_130,timed_endpoints,37149
kws_decoder_130,wire_length_um,3.88681e+06
kws_decoder_130-eco,bench_cycles,63817
kws_decoder_130-eco,bench_finish_cycles,272
kws_decoder_130-eco,bench_frame_cycles,292
kws_decoder_130-eco,cell_area_um2,909082
kws_decoder_130-eco,core_area_um2,4.43436e+06
kws_decoder_130-eco,die_area_um2,4.53237e+06
kws_decoder_130-eco,excepted_endpoints,2774
kws_decoder_130-eco,exceptions,14
kws_decoder_130-eco,hold_slack_ns,0.104037
kws_decoder_130-eco,max_delays_ns,15.5
kws_decoder_130-eco,period_ns,7.692
kws_decoder_130-eco,power_mw,55.4706
kws_decoder_130-eco,setup_slack_ns,0.296926
kws_decoder_130-eco,synth_cells,33739
kws_decoder_130-eco,timed_endpoints,37159
kws_decoder_130-eco,wire_length_um,3.89283e+06
kws_decoder_compact,bench_cycles,63817
kws_decoder_compact,bench_finish_cycles,272
kws_decoder_compact,bench_frame_cycles,292
kws_decoder_compact,cell_area_um2,905939
kws_decoder_compact,core_area_um2,3.40589e+06
kws_decoder_compact,die_area_um2,3.49187e+06
kws_decoder_compact,excepted_endpoints,2770
kws_decoder_compact,exceptions,14
kws_decoder_compact,hold_slack_ns,0.138061
kws_decoder_compact,max_delays_ns,8
kws_decoder_compact,period_ns,8.695
kws_decoder_compact,power_mw,48.4933
kws_decoder_compact,setup_slack_ns,1.36877
kws_decoder_compact,synth_cells,33664
kws_decoder_compact,timed_endpoints,37149
kws_decoder_compact,wire_length_um,3.82198e+06
kws_decoder_compact-eco,bench_cycles,63817
kws_decoder_compact-eco,bench_finish_cycles,272
kws_decoder_compact-eco,bench_frame_cycles,292
kws_decoder_compact-eco,cell_area_um2,905939
kws_decoder_compact-eco,core_area_um2,3.40589e+06
kws_decoder_compact-eco,die_area_um2,3.49187e+06
kws_decoder_compact-eco,excepted_endpoints,2774
kws_decoder_compact-eco,exceptions,14
kws_decoder_compact-eco,hold_slack_ns,0.138061
kws_decoder_compact-eco,max_delays_ns,8
kws_decoder_compact-eco,period_ns,8.695
kws_decoder_compact-eco,power_mw,48.497
kws_decoder_compact-eco,setup_slack_ns,1.36877
kws_decoder_compact-eco,synth_cells,33739
kws_decoder_compact-eco,timed_endpoints,37159
kws_decoder_compact-eco,wire_length_um,3.82811e+06
kws_decoder_compact_130,bench_cycles,63817
kws_decoder_compact_130,bench_finish_cycles,272
kws_decoder_compact_130,bench_frame_cycles,292
kws_decoder_compact_130,cell_area_um2,905939
kws_decoder_compact_130,core_area_um2,3.40589e+06
kws_decoder_compact_130,die_area_um2,3.49187e+06
kws_decoder_compact_130,excepted_endpoints,2770
kws_decoder_compact_130,exceptions,14
kws_decoder_compact_130,hold_slack_ns,0.138061
kws_decoder_compact_130,max_delays_ns,15.5
kws_decoder_compact_130,period_ns,7.692
kws_decoder_compact_130,power_mw,54.6267
kws_decoder_compact_130,setup_slack_ns,0.365771
kws_decoder_compact_130,synth_cells,33664
kws_decoder_compact_130,timed_endpoints,37149
kws_decoder_compact_130,wire_length_um,3.82198e+06
kws_decoder_compact_130-eco,bench_cycles,63817
kws_decoder_compact_130-eco,bench_finish_cycles,272
kws_decoder_compact_130-eco,bench_frame_cycles,292
kws_decoder_compact_130-eco,cell_area_um2,905939
kws_decoder_compact_130-eco,core_area_um2,3.40589e+06
kws_decoder_compact_130-eco,die_area_um2,3.49187e+06
kws_decoder_compact_130-eco,excepted_endpoints,2774
kws_decoder_compact_130-eco,exceptions,14
kws_decoder_compact_130-eco,hold_slack_ns,0.138061
kws_decoder_compact_130-eco,max_delays_ns,15.5
kws_decoder_compact_130-eco,period_ns,7.692
kws_decoder_compact_130-eco,power_mw,54.6306
kws_decoder_compact_130-eco,setup_slack_ns,0.365769
kws_decoder_compact_130-eco,synth_cells,33739
kws_decoder_compact_130-eco,timed_endpoints,37159
kws_decoder_compact_130-eco,wire_length_um,3.82811e+06
