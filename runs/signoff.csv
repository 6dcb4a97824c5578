name,figure,value
pdcch_blind_decoder,bench_cycles_per_candidate,447
pdcch_blind_decoder,bench_decode_cycles,2009
pdcch_blind_decoder,cell_area_um2,4150.42
pdcch_blind_decoder,core_area_um2,137226
pdcch_blind_decoder,die_area_um2,138831
pdcch_blind_decoder,excepted_endpoints,0
pdcch_blind_decoder,exceptions,2
pdcch_blind_decoder,hold_slack_ns,0.010734
pdcch_blind_decoder,period_ns,1.299
pdcch_blind_decoder,power_mw,169.091
pdcch_blind_decoder,setup_slack_ns,0.099719
pdcch_blind_decoder,synth_cells,16635
pdcch_blind_decoder,timed_endpoints,21638
pdcch_blind_decoder,wire_length_um,236435
pdcch_blind_decoder_b,bench_cycles_per_candidate,447
pdcch_blind_decoder_b,bench_decode_cycles,2009
pdcch_blind_decoder_b,cell_area_um2,4150.42
pdcch_blind_decoder_b,core_area_um2,137226
pdcch_blind_decoder_b,die_area_um2,138831
pdcch_blind_decoder_b,excepted_endpoints,0
pdcch_blind_decoder_b,exceptions,2
pdcch_blind_decoder_b,hold_slack_ns,0.010734
pdcch_blind_decoder_b,period_ns,1.25
pdcch_blind_decoder_b,power_mw,174.32
pdcch_blind_decoder_b,setup_slack_ns,0.050719
pdcch_blind_decoder_b,synth_cells,16635
pdcch_blind_decoder_b,timed_endpoints,21638
pdcch_blind_decoder_b,wire_length_um,236435
polar_list_decoder,bench_decode_cycles,2008
polar_list_decoder,cell_area_um2,4256.57
polar_list_decoder,core_area_um2,10760.9
polar_list_decoder,die_area_um2,11223
polar_list_decoder,excepted_endpoints,0
polar_list_decoder,exceptions,2
polar_list_decoder,hold_slack_ns,0.011444
polar_list_decoder,period_ns,1.299
polar_list_decoder,power_mw,32.8795
polar_list_decoder,setup_slack_ns,0.061164
polar_list_decoder,synth_cells,24268
polar_list_decoder,timed_endpoints,21910
polar_list_decoder,wire_length_um,178858
polar_list_decoder_b,bench_decode_cycles,2008
polar_list_decoder_b,cell_area_um2,4256.81
polar_list_decoder_b,core_area_um2,10760.9
polar_list_decoder_b,die_area_um2,11223
polar_list_decoder_b,eco_disturbance_pct,0.0611137
polar_list_decoder_b,excepted_endpoints,0
polar_list_decoder_b,exceptions,2
polar_list_decoder_b,hold_slack_ns,0.011445
polar_list_decoder_b,period_ns,1.25
polar_list_decoder_b,power_mw,33.986
polar_list_decoder_b,setup_slack_ns,0.039249
polar_list_decoder_b,synth_cells,24268
polar_list_decoder_b,timed_endpoints,21910
polar_list_decoder_b,wire_length_um,178865
