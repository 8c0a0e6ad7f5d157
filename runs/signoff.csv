name,figure,value
martin_ble,bench_cycles,135195
martin_ble,bench_search_cycles,36919
martin_ble,bench_step_cycles,6
martin_ble,bench_workload_end_ns,503983
martin_ble,bench_workload_start_ns,358
martin_ble,cell_area_um2,552021
martin_ble,core_area_um2,5.74534e+06
martin_ble,die_area_um2,5.85018e+06
martin_ble,excepted_endpoints,8614
martin_ble,exceptions,15
martin_ble,hold_slack_ns,0.104056
martin_ble,max_delays_ns,37.5
martin_ble,period_ns,12.5
martin_ble,power_mw,43.5671
martin_ble,setup_slack_ns,0.303542
martin_ble,synth_cells,40194
martin_ble,timed_endpoints,55287
martin_ble,wire_length_um,2.33544e+06
