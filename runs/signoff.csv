name,figure,value
pqs_engine,bench_cycles,44998
pqs_engine,bench_engine_vectors_per_cycle,1.6327
pqs_engine,bench_workload_scan_end_ns,40800
pqs_engine,bench_workload_scan_start_ns,31678.2
pqs_engine,cell_area_um2,3043.39
pqs_engine,core_area_um2,70515.7
pqs_engine,die_area_um2,71218.2
pqs_engine,excepted_endpoints,2404
pqs_engine,exceptions,18
pqs_engine,hold_slack_ns,0.008886
pqs_engine,max_delays_ns,12.909
pqs_engine,period_ns,0.909
pqs_engine,power_mw,207.595
pqs_engine,setup_slack_ns,0.03647
pqs_engine,synth_cells,15638
pqs_engine,timed_endpoints,20764
pqs_engine,wire_length_um,220732
pqs_engine_eco,bench_cycles,44943
pqs_engine_eco,bench_engine_vectors_per_cycle,1.6417
pqs_engine_eco,bench_workload_scan_end_ns,40750
pqs_engine_eco,bench_workload_scan_start_ns,31678.2
pqs_engine_eco,cell_area_um2,3043.39
pqs_engine_eco,core_area_um2,70515.7
pqs_engine_eco,die_area_um2,71218.2
pqs_engine_eco,excepted_endpoints,2404
pqs_engine_eco,exceptions,18
pqs_engine_eco,hold_slack_ns,0.008886
pqs_engine_eco,max_delays_ns,12.909
pqs_engine_eco,period_ns,0.909
pqs_engine_eco,power_mw,209.012
pqs_engine_eco,setup_slack_ns,0.03647
pqs_engine_eco,synth_cells,15638
pqs_engine_eco,timed_endpoints,20764
pqs_engine_eco,wire_length_um,220732
pqs_slice,bench_cycles,11127
pqs_slice,bench_slice_lookups_per_cycle,6.5268
pqs_slice,bench_workload_scan_end_ns,10070
pqs_slice,bench_workload_scan_start_ns,943.633
pqs_slice,cell_area_um2,4457.76
pqs_slice,core_area_um2,13307.9
pqs_slice,die_area_um2,13815.2
pqs_slice,excepted_endpoints,0
pqs_slice,exceptions,2
pqs_slice,hold_slack_ns,0.007678
pqs_slice,period_ns,0.909
pqs_slice,power_mw,45.2091
pqs_slice,setup_slack_ns,0.04204
pqs_slice,synth_cells,22641
pqs_slice,timed_endpoints,30010
pqs_slice,wire_length_um,180077
pqs_slice_eco,bench_cycles,11064
pqs_slice_eco,bench_slice_lookups_per_cycle,6.568
pqs_slice_eco,bench_workload_scan_end_ns,10012.7
pqs_slice_eco,bench_workload_scan_start_ns,943.633
pqs_slice_eco,cell_area_um2,4473.19
pqs_slice_eco,core_area_um2,13307.9
pqs_slice_eco,die_area_um2,13815.2
pqs_slice_eco,eco_cells_changed,239
pqs_slice_eco,excepted_endpoints,0
pqs_slice_eco,exceptions,2
pqs_slice_eco,hold_slack_ns,0.007737
pqs_slice_eco,period_ns,0.909
pqs_slice_eco,power_mw,45.5618
pqs_slice_eco,setup_slack_ns,0.035481
pqs_slice_eco,synth_cells,22735
pqs_slice_eco,timed_endpoints,30010
pqs_slice_eco,wire_length_um,183126
