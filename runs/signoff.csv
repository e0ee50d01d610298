name,figure,value
rxr_place,bench_cycles,16093
rxr_place,bench_hh_headers_per_kcycle,1000
rxr_place,bench_rx_beats_per_kcycle,1000
rxr_place,cell_area_um2,8493.81
rxr_place,core_area_um2,20054.6
rxr_place,die_area_um2,20155.4
rxr_place,excepted_endpoints,0
rxr_place,exceptions,2
rxr_place,hold_slack_ns,0.00836
rxr_place,period_ns,0.952
rxr_place,power_mw,69.6789
rxr_place,setup_slack_ns,0.027169
rxr_place,synth_cells,35992
rxr_place,timed_endpoints,62496
rxr_place,wire_length_um,527081
rxr_slice,bench_cycles,17285
rxr_slice,bench_distinct_headers_per_kcycle,1000
rxr_slice,bench_distinct_one_slice_headers_per_kcycle,500
rxr_slice,bench_duplicate_rx_beats_per_kcycle,1000
rxr_slice,bench_identical_pair_rx_beats_per_kcycle,1000
rxr_slice,bench_idle_rx_beats_per_kcycle,1000
rxr_slice,bench_one_duplicate_in_four_rx_beats_per_kcycle,1000
rxr_slice,bench_rx_beats_per_kcycle,1000
rxr_slice,bench_same_message_headers_per_kcycle,1000
rxr_slice,bench_translation_drop_rx_beats_per_kcycle,1000
rxr_slice,cell_area_um2,4842.51
rxr_slice,core_area_um2,16133.6
rxr_slice,die_area_um2,16303.5
rxr_slice,excepted_endpoints,0
rxr_slice,exceptions,2
rxr_slice,hold_slack_ns,0.006001
rxr_slice,period_ns,0.952
rxr_slice,power_mw,48.4155
rxr_slice,setup_slack_ns,0.053527
rxr_slice,synth_cells,20316
rxr_slice,timed_endpoints,31608
rxr_slice,wire_length_um,316171
rxr_slice_eco,bench_cycles,17285
rxr_slice_eco,bench_distinct_headers_per_kcycle,1000
rxr_slice_eco,bench_distinct_one_slice_headers_per_kcycle,500
rxr_slice_eco,bench_duplicate_rx_beats_per_kcycle,1000
rxr_slice_eco,bench_identical_pair_rx_beats_per_kcycle,1000
rxr_slice_eco,bench_idle_rx_beats_per_kcycle,1000
rxr_slice_eco,bench_one_duplicate_in_four_rx_beats_per_kcycle,1000
rxr_slice_eco,bench_rx_beats_per_kcycle,1000
rxr_slice_eco,bench_same_message_headers_per_kcycle,1000
rxr_slice_eco,bench_translation_drop_rx_beats_per_kcycle,1000
rxr_slice_eco,cell_area_um2,4844.55
rxr_slice_eco,core_area_um2,16133.6
rxr_slice_eco,die_area_um2,16303.5
rxr_slice_eco,excepted_endpoints,0
rxr_slice_eco,exceptions,2
rxr_slice_eco,hold_slack_ns,0.005998
rxr_slice_eco,period_ns,0.952
rxr_slice_eco,power_mw,48.4157
rxr_slice_eco,setup_slack_ns,0.055019
rxr_slice_eco,synth_cells,20240
rxr_slice_eco,timed_endpoints,31608
rxr_slice_eco,wire_length_um,316293
rxr_slice_metal,bench_cycles,17285
rxr_slice_metal,bench_distinct_headers_per_kcycle,1000
rxr_slice_metal,bench_distinct_one_slice_headers_per_kcycle,500
rxr_slice_metal,bench_duplicate_rx_beats_per_kcycle,1000
rxr_slice_metal,bench_identical_pair_rx_beats_per_kcycle,1000
rxr_slice_metal,bench_idle_rx_beats_per_kcycle,1000
rxr_slice_metal,bench_one_duplicate_in_four_rx_beats_per_kcycle,1000
rxr_slice_metal,bench_rx_beats_per_kcycle,1000
rxr_slice_metal,bench_same_message_headers_per_kcycle,1000
rxr_slice_metal,bench_translation_drop_rx_beats_per_kcycle,1000
rxr_slice_metal,cell_area_um2,4842.51
rxr_slice_metal,core_area_um2,16133.6
rxr_slice_metal,die_area_um2,16303.5
rxr_slice_metal,excepted_endpoints,0
rxr_slice_metal,exceptions,2
rxr_slice_metal,hold_slack_ns,0.006001
rxr_slice_metal,period_ns,0.952
rxr_slice_metal,power_mw,48.4159
rxr_slice_metal,setup_slack_ns,0.053495
rxr_slice_metal,synth_cells,20240
rxr_slice_metal,timed_endpoints,31608
rxr_slice_metal,wire_length_um,316533
rxr_top,bench_cycles,17285
rxr_top,bench_distinct_headers_per_kcycle,1000
rxr_top,bench_distinct_one_slice_headers_per_kcycle,500
rxr_top,bench_duplicate_rx_beats_per_kcycle,1000
rxr_top,bench_identical_pair_rx_beats_per_kcycle,1000
rxr_top,bench_idle_rx_beats_per_kcycle,1000
rxr_top,bench_one_duplicate_in_four_rx_beats_per_kcycle,1000
rxr_top,bench_rx_beats_per_kcycle,1000
rxr_top,bench_same_message_headers_per_kcycle,1000
rxr_top,bench_translation_drop_rx_beats_per_kcycle,1000
rxr_top,cell_area_um2,6633.27
rxr_top,core_area_um2,125290
rxr_top,die_area_um2,125561
rxr_top,excepted_endpoints,4
rxr_top,exceptions,4
rxr_top,hold_slack_ns,0.007269
rxr_top,max_delays_ns,0.952
rxr_top,period_ns,0.952
rxr_top,power_mw,283.405
rxr_top,setup_slack_ns,0.018017
rxr_top,synth_cells,25057
rxr_top,timed_endpoints,48192
rxr_top,wire_length_um,753020
rxr_top_eco,bench_cycles,17285
rxr_top_eco,bench_distinct_headers_per_kcycle,1000
rxr_top_eco,bench_distinct_one_slice_headers_per_kcycle,500
rxr_top_eco,bench_duplicate_rx_beats_per_kcycle,1000
rxr_top_eco,bench_identical_pair_rx_beats_per_kcycle,1000
rxr_top_eco,bench_idle_rx_beats_per_kcycle,1000
rxr_top_eco,bench_one_duplicate_in_four_rx_beats_per_kcycle,1000
rxr_top_eco,bench_rx_beats_per_kcycle,1000
rxr_top_eco,bench_same_message_headers_per_kcycle,1000
rxr_top_eco,bench_translation_drop_rx_beats_per_kcycle,1000
rxr_top_eco,cell_area_um2,6633.27
rxr_top_eco,core_area_um2,125290
rxr_top_eco,die_area_um2,125561
rxr_top_eco,excepted_endpoints,4
rxr_top_eco,exceptions,4
rxr_top_eco,hold_slack_ns,0.007269
rxr_top_eco,max_delays_ns,0.952
rxr_top_eco,period_ns,0.952
rxr_top_eco,power_mw,283.406
rxr_top_eco,setup_slack_ns,0.018017
rxr_top_eco,synth_cells,25057
rxr_top_eco,timed_endpoints,48192
rxr_top_eco,wire_length_um,753020
rxr_top_metal,bench_cycles,17285
rxr_top_metal,bench_distinct_headers_per_kcycle,1000
rxr_top_metal,bench_distinct_one_slice_headers_per_kcycle,500
rxr_top_metal,bench_duplicate_rx_beats_per_kcycle,1000
rxr_top_metal,bench_identical_pair_rx_beats_per_kcycle,1000
rxr_top_metal,bench_idle_rx_beats_per_kcycle,1000
rxr_top_metal,bench_one_duplicate_in_four_rx_beats_per_kcycle,1000
rxr_top_metal,bench_rx_beats_per_kcycle,1000
rxr_top_metal,bench_same_message_headers_per_kcycle,1000
rxr_top_metal,bench_translation_drop_rx_beats_per_kcycle,1000
rxr_top_metal,cell_area_um2,6633.27
rxr_top_metal,core_area_um2,125290
rxr_top_metal,die_area_um2,125561
rxr_top_metal,excepted_endpoints,4
rxr_top_metal,exceptions,4
rxr_top_metal,hold_slack_ns,0.007269
rxr_top_metal,max_delays_ns,0.952
rxr_top_metal,period_ns,0.952
rxr_top_metal,power_mw,283.407
rxr_top_metal,setup_slack_ns,0.018017
rxr_top_metal,synth_cells,25057
rxr_top_metal,timed_endpoints,48192
rxr_top_metal,wire_length_um,753020
