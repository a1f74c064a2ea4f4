name,figure,value
hrc_match,bench_cycles_per_window,6.21
hrc_match,cell_area_um2,3322.64
hrc_match,core_area_um2,14944.8
hrc_match,die_area_um2,14944.8
hrc_match,excepted_endpoints,0
hrc_match,exceptions,1
hrc_match,hold_slack_ns,0.008054
hrc_match,period_ns,0.952
hrc_match,power_mw,24.1867
hrc_match,setup_slack_ns,0.027517
hrc_match,synth_cells,19165
hrc_match,timed_endpoints,13835
hrc_match,wire_length_um,110676
hrc_top,bench_cycles_per_window,6.21
hrc_top,bench_cycles_per_window_one_out,6.51
hrc_top,bench_cycles_per_window_three_out,17.05
hrc_top,bench_cycles_per_window_two_out,8.56
hrc_top,cell_area_um2,6803.39
hrc_top,core_area_um2,76726.3
hrc_top,cycles_per_window_one_out,6.51
hrc_top,cycles_per_window_three_out,17.05
hrc_top,cycles_per_window_two_out,8.56
hrc_top,die_area_um2,76740.1
hrc_top,excepted_endpoints,19346
hrc_top,exceptions,9
hrc_top,hold_slack_ns,0.00187
hrc_top,max_delays_ns,3.452
hrc_top,period_ns,0.952
hrc_top,power_mw,143.385
hrc_top,setup_slack_ns,0.018551
hrc_top,synth_cells,29271
hrc_top,timed_endpoints,49179
hrc_top,wire_length_um,368176
hrc_top_eco,bench_cycles_per_window,6.21
hrc_top_eco,bench_cycles_per_window_one_out,6.48
hrc_top_eco,bench_cycles_per_window_two_out,8.56
hrc_top_eco,cell_area_um2,6674.27
hrc_top_eco,core_area_um2,76726.3
hrc_top_eco,cycles_per_window_one_out,6.48
hrc_top_eco,cycles_per_window_two_out,8.56
hrc_top_eco,die_area_um2,76740.1
hrc_top_eco,excepted_endpoints,3044
hrc_top_eco,exceptions,9
hrc_top_eco,hold_slack_ns,0.003944
hrc_top_eco,max_delays_ns,3.452
hrc_top_eco,period_ns,0.952
hrc_top_eco,power_mw,143.052
hrc_top_eco,setup_slack_ns,0.029343
hrc_top_eco,synth_cells,29610
hrc_top_eco,timed_endpoints,48972
hrc_top_eco,wire_length_um,372457
