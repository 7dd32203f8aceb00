name,figure,value
pqs_engine,bench_cycles,44998
pqs_engine,bench_engine_vectors_per_cycle,1.6327
pqs_engine,bench_workload_scan_end_ns,40800
pqs_engine,bench_workload_scan_start_ns,31678.2
pqs_engine,cell_area_um2,3381.35
pqs_engine,core_area_um2,82077.1
pqs_engine,die_area_um2,82834.4
pqs_engine,excepted_endpoints,1242
pqs_engine,exceptions,12
pqs_engine,hold_slack_ns,0.009778
pqs_engine,max_delays_ns,2.909
pqs_engine,period_ns,0.909
pqs_engine,power_mw,248.463
pqs_engine,setup_slack_ns,0.023951
pqs_engine,synth_cells,15721
pqs_engine,timed_endpoints,21092
pqs_engine,wire_length_um,227214
pqs_engine_eco,bench_cycles,44943
pqs_engine_eco,bench_engine_vectors_per_cycle,1.6417
pqs_engine_eco,bench_workload_scan_end_ns,40750
pqs_engine_eco,bench_workload_scan_start_ns,31678.2
pqs_engine_eco,cell_area_um2,3381.35
pqs_engine_eco,core_area_um2,82077.1
pqs_engine_eco,die_area_um2,82834.4
pqs_engine_eco,excepted_endpoints,1242
pqs_engine_eco,exceptions,12
pqs_engine_eco,hold_slack_ns,0.009778
pqs_engine_eco,max_delays_ns,2.909
pqs_engine_eco,period_ns,0.909
pqs_engine_eco,power_mw,249.26
pqs_engine_eco,setup_slack_ns,0.023951
pqs_engine_eco,synth_cells,15721
pqs_engine_eco,timed_endpoints,21092
pqs_engine_eco,wire_length_um,227214
pqs_slice,bench_cycles,11127
pqs_slice,bench_slice_lookups_per_cycle,6.5268
pqs_slice,bench_workload_scan_end_ns,10070
pqs_slice,bench_workload_scan_start_ns,943.633
pqs_slice,cell_area_um2,4956.76
pqs_slice,core_area_um2,14164.6
pqs_slice,die_area_um2,14685
pqs_slice,excepted_endpoints,0
pqs_slice,exceptions,2
pqs_slice,hold_slack_ns,0.007287
pqs_slice,period_ns,0.909
pqs_slice,power_mw,52.4015
pqs_slice,setup_slack_ns,0.057779
pqs_slice,synth_cells,23313
pqs_slice,timed_endpoints,31658
pqs_slice,wire_length_um,189337
pqs_slice_eco,bench_cycles,11064
pqs_slice_eco,bench_slice_lookups_per_cycle,6.568
pqs_slice_eco,bench_workload_scan_end_ns,10012.7
pqs_slice_eco,bench_workload_scan_start_ns,943.633
pqs_slice_eco,cell_area_um2,4967.3
pqs_slice_eco,core_area_um2,14164.6
pqs_slice_eco,die_area_um2,14685
pqs_slice_eco,eco_cells_changed,187
pqs_slice_eco,excepted_endpoints,0
pqs_slice_eco,exceptions,2
pqs_slice_eco,hold_slack_ns,0.007297
pqs_slice_eco,period_ns,0.909
pqs_slice_eco,power_mw,52.5996
pqs_slice_eco,setup_slack_ns,0.03998
pqs_slice_eco,synth_cells,23313
pqs_slice_eco,timed_endpoints,31658
pqs_slice_eco,wire_length_um,191394
