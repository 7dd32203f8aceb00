name,figure,value
pqs_slice,bench_cycles,11127
pqs_slice,bench_slice_lookups_per_cycle,6.5268
pqs_slice,bench_workload_scan_end_ns,10070
pqs_slice,bench_workload_scan_start_ns,943.633
pqs_slice,cell_area_um2,5287.83
pqs_slice,core_area_um2,14722.1
pqs_slice,die_area_um2,15252.7
pqs_slice,excepted_endpoints,0
pqs_slice,exceptions,2
pqs_slice,hold_slack_ns,0.00965
pqs_slice,period_ns,0.909
pqs_slice,power_mw,52.5221
pqs_slice,setup_slack_ns,0.043264
pqs_slice,synth_cells,23313
pqs_slice,timed_endpoints,31658
pqs_slice,wire_length_um,179187
