name,figure,value
martin_ble,bench_cycles,136313
martin_ble,bench_search_cycles,36919
martin_ble,bench_step_cycles,6
martin_ble,bench_workload_end_ns,508245
martin_ble,bench_workload_start_ns,358
martin_ble,cell_area_um2,535535
martin_ble,core_area_um2,5.74534e+06
martin_ble,die_area_um2,5.85018e+06
martin_ble,excepted_endpoints,7536
martin_ble,exceptions,13
martin_ble,hold_slack_ns,0.093399
martin_ble,max_delays_ns,47.5
martin_ble,period_ns,12.5
martin_ble,power_mw,39.4034
martin_ble,setup_slack_ns,0.26518
martin_ble,synth_cells,42908
martin_ble,timed_endpoints,54563
martin_ble,wire_length_um,2.37705e+06
martin_ble_consolidated,bench_cycles,136313
martin_ble_consolidated,bench_search_cycles,36919
martin_ble_consolidated,bench_step_cycles,6
martin_ble_consolidated,bench_workload_end_ns,508245
martin_ble_consolidated,bench_workload_start_ns,358
martin_ble_consolidated,cell_area_um2,535195
martin_ble_consolidated,core_area_um2,5.21411e+06
martin_ble_consolidated,die_area_um2,5.31401e+06
martin_ble_consolidated,excepted_endpoints,7592
martin_ble_consolidated,exceptions,13
martin_ble_consolidated,hold_slack_ns,0.086525
martin_ble_consolidated,max_delays_ns,47.5
martin_ble_consolidated,period_ns,12.5
martin_ble_consolidated,power_mw,38.1644
martin_ble_consolidated,setup_slack_ns,0.872796
martin_ble_consolidated,synth_cells,39626
martin_ble_consolidated,timed_endpoints,54794
martin_ble_consolidated,wire_length_um,2.47672e+06
martin_ble_fast,bench_cycles,136492
martin_ble_fast,bench_search_cycles,36919
martin_ble_fast,bench_step_cycles,6
martin_ble_fast,bench_workload_end_ns,406656
martin_ble_fast,bench_workload_start_ns,346
martin_ble_fast,cell_area_um2,535535
martin_ble_fast,core_area_um2,5.74534e+06
martin_ble_fast,die_area_um2,5.85018e+06
martin_ble_fast,excepted_endpoints,7536
martin_ble_fast,exceptions,13
martin_ble_fast,hold_slack_ns,0.093399
martin_ble_fast,max_delays_ns,35
martin_ble_fast,period_ns,10
martin_ble_fast,power_mw,49.186
martin_ble_fast,setup_slack_ns,0.208611
martin_ble_fast,synth_cells,42908
martin_ble_fast,timed_endpoints,54563
martin_ble_fast,wire_length_um,2.37705e+06
