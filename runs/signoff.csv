name,figure,value
pdcch_blind_decoder,bench_cycles_per_candidate,447
pdcch_blind_decoder,bench_decode_cycles,2009
pdcch_blind_decoder,cell_area_um2,3277.45
pdcch_blind_decoder,core_area_um2,141256
pdcch_blind_decoder,die_area_um2,142884
pdcch_blind_decoder,excepted_endpoints,0
pdcch_blind_decoder,exceptions,2
pdcch_blind_decoder,hold_slack_ns,0.003603
pdcch_blind_decoder,period_ns,1.299
pdcch_blind_decoder,power_mw,168.847
pdcch_blind_decoder,setup_slack_ns,0.067268
pdcch_blind_decoder,synth_cells,16604
pdcch_blind_decoder,timed_endpoints,21638
pdcch_blind_decoder,wire_length_um,242950
pdcch_blind_decoder_b,bench_cycles_per_candidate,447
pdcch_blind_decoder_b,bench_decode_cycles,2009
pdcch_blind_decoder_b,cell_area_um2,3277.45
pdcch_blind_decoder_b,core_area_um2,141256
pdcch_blind_decoder_b,die_area_um2,142884
pdcch_blind_decoder_b,eco_disturbance_pct,0.0149425
pdcch_blind_decoder_b,excepted_endpoints,0
pdcch_blind_decoder_b,exceptions,2
pdcch_blind_decoder_b,hold_slack_ns,0.003603
pdcch_blind_decoder_b,period_ns,1.25
pdcch_blind_decoder_b,power_mw,174.1
pdcch_blind_decoder_b,setup_slack_ns,0.038119
pdcch_blind_decoder_b,synth_cells,16604
pdcch_blind_decoder_b,timed_endpoints,21638
pdcch_blind_decoder_b,wire_length_um,242951
pdcch_blind_decoder_c,bench_cycles_per_candidate,447
pdcch_blind_decoder_c,bench_decode_cycles,2009
pdcch_blind_decoder_c,cell_area_um2,3280.09
pdcch_blind_decoder_c,core_area_um2,141256
pdcch_blind_decoder_c,die_area_um2,142884
pdcch_blind_decoder_c,eco_disturbance_pct,0.11954
pdcch_blind_decoder_c,excepted_endpoints,0
pdcch_blind_decoder_c,exceptions,2
pdcch_blind_decoder_c,hold_slack_ns,0.003629
pdcch_blind_decoder_c,period_ns,1.25
pdcch_blind_decoder_c,power_mw,174.1
pdcch_blind_decoder_c,setup_slack_ns,0.03813
pdcch_blind_decoder_c,synth_cells,16737
pdcch_blind_decoder_c,timed_endpoints,21650
pdcch_blind_decoder_c,wire_length_um,243346
pdcch_blind_decoder_l8,bench_cycles_per_candidate,456
pdcch_blind_decoder_l8,bench_decode_cycles,2012
pdcch_blind_decoder_l8,cell_area_um2,3336.37
pdcch_blind_decoder_l8,core_area_um2,208703
pdcch_blind_decoder_l8,die_area_um2,210681
pdcch_blind_decoder_l8,excepted_endpoints,0
pdcch_blind_decoder_l8,exceptions,2
pdcch_blind_decoder_l8,hold_slack_ns,0.003773
pdcch_blind_decoder_l8,period_ns,1.299
pdcch_blind_decoder_l8,power_mw,235.404
pdcch_blind_decoder_l8,setup_slack_ns,0.086856
pdcch_blind_decoder_l8,synth_cells,16586
pdcch_blind_decoder_l8,timed_endpoints,21638
pdcch_blind_decoder_l8,wire_length_um,264536
pdcch_blind_decoder_l8_b,bench_cycles_per_candidate,456
pdcch_blind_decoder_l8_b,bench_decode_cycles,2012
pdcch_blind_decoder_l8_b,cell_area_um2,3336.37
pdcch_blind_decoder_l8_b,core_area_um2,208703
pdcch_blind_decoder_l8_b,die_area_um2,210681
pdcch_blind_decoder_l8_b,excepted_endpoints,0
pdcch_blind_decoder_l8_b,exceptions,2
pdcch_blind_decoder_l8_b,hold_slack_ns,0.003773
pdcch_blind_decoder_l8_b,period_ns,1.25
pdcch_blind_decoder_l8_b,power_mw,242.906
pdcch_blind_decoder_l8_b,setup_slack_ns,0.057436
pdcch_blind_decoder_l8_b,synth_cells,16586
pdcch_blind_decoder_l8_b,timed_endpoints,21638
pdcch_blind_decoder_l8_b,wire_length_um,264536
polar_list_decoder,bench_decode_cycles,2008
polar_list_decoder,cell_area_um2,4170.54
polar_list_decoder,core_area_um2,10987.5
polar_list_decoder,die_area_um2,11453.5
polar_list_decoder,excepted_endpoints,0
polar_list_decoder,exceptions,2
polar_list_decoder,hold_slack_ns,0.003823
polar_list_decoder,period_ns,1.299
polar_list_decoder,power_mw,32.9121
polar_list_decoder,setup_slack_ns,0.052876
polar_list_decoder,synth_cells,24268
polar_list_decoder,timed_endpoints,21910
polar_list_decoder,wire_length_um,189393
polar_list_decoder_b,bench_decode_cycles,2008
polar_list_decoder_b,cell_area_um2,4170.7
polar_list_decoder_b,core_area_um2,10987.5
polar_list_decoder_b,die_area_um2,11453.5
polar_list_decoder_b,eco_disturbance_pct,0.739934
polar_list_decoder_b,excepted_endpoints,0
polar_list_decoder_b,exceptions,2
polar_list_decoder_b,hold_slack_ns,0.003822
polar_list_decoder_b,period_ns,1.25
polar_list_decoder_b,power_mw,34.0277
polar_list_decoder_b,setup_slack_ns,0.037055
polar_list_decoder_b,synth_cells,24268
polar_list_decoder_b,timed_endpoints,21910
polar_list_decoder_b,wire_length_um,189451
polar_list_decoder_l8,bench_decode_cycles,2008
polar_list_decoder_l8,cell_area_um2,6875.65
polar_list_decoder_l8,core_area_um2,17452.3
polar_list_decoder_l8,die_area_um2,18046
polar_list_decoder_l8,excepted_endpoints,0
polar_list_decoder_l8,exceptions,2
polar_list_decoder_l8,hold_slack_ns,0.000923
polar_list_decoder_l8,period_ns,1.299
polar_list_decoder_l8,power_mw,49.5197
polar_list_decoder_l8,setup_slack_ns,0.053342
polar_list_decoder_l8,synth_cells,41529
polar_list_decoder_l8,timed_endpoints,30946
polar_list_decoder_l8,wire_length_um,387541
polar_list_decoder_l8_b,bench_decode_cycles,2008
polar_list_decoder_l8_b,cell_area_um2,6875.97
polar_list_decoder_l8_b,core_area_um2,17452.3
polar_list_decoder_l8_b,die_area_um2,18046
polar_list_decoder_l8_b,eco_disturbance_pct,0.310057
polar_list_decoder_l8_b,excepted_endpoints,0
polar_list_decoder_l8_b,exceptions,2
polar_list_decoder_l8_b,hold_slack_ns,0.001004
polar_list_decoder_l8_b,period_ns,1.25
polar_list_decoder_l8_b,power_mw,51.1964
polar_list_decoder_l8_b,setup_slack_ns,0.035793
polar_list_decoder_l8_b,synth_cells,41529
polar_list_decoder_l8_b,timed_endpoints,30946
polar_list_decoder_l8_b,wire_length_um,387710
