name,figure,value
rxr_place,bench_cycles,17345
rxr_place,bench_distinct_headers_per_kcycle,967
rxr_place,bench_distinct_one_slice_headers_per_kcycle,420
rxr_place,bench_rx_beats_per_kcycle,1000
rxr_place,bench_same_message_headers_per_kcycle,1000
rxr_place,cell_area_um2,8370.57
rxr_place,core_area_um2,20054.6
rxr_place,die_area_um2,20155.4
rxr_place,excepted_endpoints,0
rxr_place,exceptions,2
rxr_place,hold_slack_ns,0.00192
rxr_place,period_ns,0.952
rxr_place,power_mw,68.7857
rxr_place,setup_slack_ns,0.011636
rxr_place,synth_cells,35987
rxr_place,timed_endpoints,62460
rxr_place,wire_length_um,509735
