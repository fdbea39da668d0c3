name,figure,value
eq_tile,bench_cycles,5512
eq_tile,bench_loop_cycles,10
eq_tile,bench_symbols_per_cycle,48
eq_tile,bench_window_end_ns,4847.51
eq_tile,bench_window_start_ns,991.51
eq_tile,cell_area_um2,1560.85
eq_tile,core_area_um2,3236.91
eq_tile,die_area_um2,3413.03
eq_tile,excepted_endpoints,0
eq_tile,exceptions,3
eq_tile,hold_slack_ns,0.011083
eq_tile,period_ns,0.9645
eq_tile,power_mw,5.97212
eq_tile,setup_slack_ns,0.036528
eq_tile,synth_cells,10853
eq_tile,timed_endpoints,5730
eq_tile,wire_length_um,68997.5
