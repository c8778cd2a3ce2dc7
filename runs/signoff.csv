name,figure,value
rfe,bench_cycles,76434
rfe,bench_slow_status_skip_ratio_pct,92
rfe,bench_slow_status_window_cycles,2468
rfe,bench_steady_end_ns,66997
rfe,bench_steady_start_ns,47259
rfe,bench_window_cycles,2468
rfe,cell_area_um2,12619.2
rfe,core_area_um2,40697.9
rfe,die_area_um2,41592.4
rfe,excepted_endpoints,28544
rfe,exceptions,29
rfe,hold_slack_ns,0.01003
rfe,max_delays_ns,6.46308
rfe,period_ns,1
rfe,power_mw,71.7496
rfe,setup_slack_ns,0.015878
rfe,synth_cells,82948
rfe,timed_endpoints,102203
rfe,wire_length_um,603697
