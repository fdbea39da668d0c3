name,figure,value
eq_tile,bench_cycles,5658
eq_tile,bench_loop_cycles,10
eq_tile,bench_symbols_per_cycle,48
eq_tile,bench_window_end_ns,4922.7
eq_tile,bench_window_start_ns,1066.7
eq_tile,cell_area_um2,1564.04
eq_tile,core_area_um2,3236.91
eq_tile,die_area_um2,3413.03
eq_tile,excepted_endpoints,0
eq_tile,exceptions,3
eq_tile,hold_slack_ns,0.009806
eq_tile,period_ns,0.9645
eq_tile,power_mw,7.68543
eq_tile,setup_slack_ns,0.041109
eq_tile,synth_cells,10853
eq_tile,timed_endpoints,5730
eq_tile,wire_length_um,67578.6
eq_top,bench_cycles,5658
eq_top,bench_loop_cycles,10
eq_top,bench_symbols_per_cycle,48
eq_top,bench_window_end_ns,4922.7
eq_top,bench_window_start_ns,1066.7
eq_top,cell_area_um2,2145.83
eq_top,core_area_um2,46379.8
eq_top,die_area_um2,47464.1
eq_top,excepted_endpoints,1297
eq_top,exceptions,15
eq_top,hold_slack_ns,0.007736
eq_top,max_delays_ns,5.9645
eq_top,period_ns,0.9645
eq_top,power_mw,74.9834
eq_top,setup_slack_ns,0.090349
eq_top,synth_cells,7381
eq_top,timed_endpoints,12648
eq_top,wire_length_um,314744
eq_top_eco,bench_cycles,5658
eq_top_eco,bench_loop_cycles,10
eq_top_eco,bench_symbols_per_cycle,48
eq_top_eco,bench_window_end_ns,4922.7
eq_top_eco,bench_window_start_ns,1066.7
eq_top_eco,cell_area_um2,2256.33
eq_top_eco,core_area_um2,46379.8
eq_top_eco,die_area_um2,47464.1
eq_top_eco,excepted_endpoints,1333
eq_top_eco,exceptions,15
eq_top_eco,hold_slack_ns,0.006947
eq_top_eco,max_delays_ns,5.9645
eq_top_eco,period_ns,0.9645
eq_top_eco,power_mw,75.2519
eq_top_eco,setup_slack_ns,0.008613
eq_top_eco,synth_cells,8146
eq_top_eco,timed_endpoints,13255
eq_top_eco,wire_length_um,325946
