name,figure,value
pdcch_blind_decoder,bench_cycles_per_candidate,447
pdcch_blind_decoder,bench_decode_cycles,2009
pdcch_blind_decoder,cell_area_um2,3508.18
pdcch_blind_decoder,core_area_um2,141256
pdcch_blind_decoder,die_area_um2,142884
pdcch_blind_decoder,excepted_endpoints,0
pdcch_blind_decoder,exceptions,2
pdcch_blind_decoder,hold_slack_ns,0.011247
pdcch_blind_decoder,period_ns,1.299
pdcch_blind_decoder,power_mw,169.033
pdcch_blind_decoder,setup_slack_ns,0.10785
pdcch_blind_decoder,synth_cells,16632
pdcch_blind_decoder,timed_endpoints,21638
pdcch_blind_decoder,wire_length_um,243272
pdcch_blind_decoder_b,bench_cycles_per_candidate,447
pdcch_blind_decoder_b,bench_decode_cycles,2009
pdcch_blind_decoder_b,cell_area_um2,3508.18
pdcch_blind_decoder_b,core_area_um2,141256
pdcch_blind_decoder_b,die_area_um2,142884
pdcch_blind_decoder_b,excepted_endpoints,0
pdcch_blind_decoder_b,exceptions,2
pdcch_blind_decoder_b,hold_slack_ns,0.011247
pdcch_blind_decoder_b,period_ns,1.25
pdcch_blind_decoder_b,power_mw,174.288
pdcch_blind_decoder_b,setup_slack_ns,0.05885
pdcch_blind_decoder_b,synth_cells,16632
pdcch_blind_decoder_b,timed_endpoints,21638
pdcch_blind_decoder_b,wire_length_um,243272
polar_list_decoder,bench_decode_cycles,2008
polar_list_decoder,cell_area_um2,4216.38
polar_list_decoder,core_area_um2,10987.5
polar_list_decoder,die_area_um2,11453.5
polar_list_decoder,excepted_endpoints,0
polar_list_decoder,exceptions,2
polar_list_decoder,hold_slack_ns,0.012153
polar_list_decoder,period_ns,1.299
polar_list_decoder,power_mw,32.9448
polar_list_decoder,setup_slack_ns,0.044697
polar_list_decoder,synth_cells,24268
polar_list_decoder,timed_endpoints,21910
polar_list_decoder,wire_length_um,190225
polar_list_decoder_b,bench_decode_cycles,2008
polar_list_decoder_b,cell_area_um2,4216.46
polar_list_decoder_b,core_area_um2,10987.5
polar_list_decoder_b,die_area_um2,11453.5
polar_list_decoder_b,eco_disturbance_pct,0.795991
polar_list_decoder_b,excepted_endpoints,0
polar_list_decoder_b,exceptions,2
polar_list_decoder_b,hold_slack_ns,0.010144
polar_list_decoder_b,period_ns,1.25
polar_list_decoder_b,power_mw,34.0605
polar_list_decoder_b,setup_slack_ns,0.035765
polar_list_decoder_b,synth_cells,24268
polar_list_decoder_b,timed_endpoints,21910
polar_list_decoder_b,wire_length_um,190320
