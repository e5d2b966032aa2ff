name,figure,value
delivery,bench_event_cycles,64
delivery,cell_area_um2,2274.28
delivery,core_area_um2,6651.28
delivery,die_area_um2,7351.12
delivery,excepted_endpoints,0
delivery,exceptions,2
delivery,hold_slack_ns,0.001635
delivery,period_ns,0.941
delivery,power_mw,15.2807
delivery,setup_slack_ns,0.014582
delivery,synth_cells,11984
delivery,timed_endpoints,15544
delivery,wire_length_um,102555
match_slice,bench_latency_cycles,73
match_slice,bench_slice_event_cycles,64
match_slice,bench_slice_write_event_cycles,65.6
match_slice,bench_uneven_bank_event_cycles,80
match_slice,cell_area_um2,4589.9
match_slice,core_area_um2,11891.7
match_slice,die_area_um2,12765.1
match_slice,excepted_endpoints,0
match_slice,exceptions,2
match_slice,hold_slack_ns,0.008006
match_slice,period_ns,0.941
match_slice,power_mw,37.97
match_slice,setup_slack_ns,0.010731
match_slice,synth_cells,21331
match_slice,timed_endpoints,31316
match_slice,wire_length_um,186911
match_slice_eco,bench_latency_cycles,73
match_slice_eco,bench_slice_event_cycles,64
match_slice_eco,bench_slice_write_event_cycles,65.5
match_slice_eco,bench_uneven_bank_event_cycles,80
match_slice_eco,cell_area_um2,4671.49
match_slice_eco,core_area_um2,11891.7
match_slice_eco,die_area_um2,12765.1
match_slice_eco,excepted_endpoints,0
match_slice_eco,exceptions,2
match_slice_eco,hold_slack_ns,0.007282
match_slice_eco,period_ns,0.941
match_slice_eco,power_mw,37.9915
match_slice_eco,setup_slack_ns,0.007175
match_slice_eco,synth_cells,21816
match_slice_eco,timed_endpoints,31316
match_slice_eco,wire_length_um,193927
moat_egret,bench_alternating_event_cycles,64
moat_egret,bench_burst_descriptor_cycles,64
moat_egret,bench_burst_event_cycles,64
moat_egret,bench_event_cycles,64
moat_egret,bench_event_cycles_with_writes,65.6
moat_egret,bench_one_bank_event_cycles,128
moat_egret,bench_skewed_event_cycles,64
moat_egret,bench_uneven_bank_event_cycles,80
moat_egret,bench_workload_end_ns,8304.6
moat_egret,bench_workload_start_ns,7642.2
moat_egret,cell_area_um2,2197.34
moat_egret,core_area_um2,96507
moat_egret,die_area_um2,98994.7
moat_egret,excepted_endpoints,1361
moat_egret,exceptions,7
moat_egret,hold_slack_ns,0.016002
moat_egret,max_delays_ns,0.941
moat_egret,period_ns,0.941
moat_egret,power_mw,201.899
moat_egret,setup_slack_ns,0.045868
moat_egret,synth_cells,6582
moat_egret,timed_endpoints,16878
moat_egret,wire_length_um,331348
moat_egret_eco,bench_alternating_event_cycles,64
moat_egret_eco,bench_burst_descriptor_cycles,64
moat_egret_eco,bench_burst_event_cycles,64
moat_egret_eco,bench_event_cycles,64
moat_egret_eco,bench_event_cycles_with_writes,65.6
moat_egret_eco,bench_one_bank_event_cycles,128
moat_egret_eco,bench_skewed_event_cycles,64
moat_egret_eco,bench_uneven_bank_event_cycles,80
moat_egret_eco,bench_workload_end_ns,8304.6
moat_egret_eco,bench_workload_start_ns,7642.2
moat_egret_eco,cell_area_um2,2197.34
moat_egret_eco,core_area_um2,96507
moat_egret_eco,die_area_um2,98994.7
moat_egret_eco,excepted_endpoints,1361
moat_egret_eco,exceptions,7
moat_egret_eco,hold_slack_ns,0.016002
moat_egret_eco,max_delays_ns,0.941
moat_egret_eco,period_ns,0.941
moat_egret_eco,power_mw,201.986
moat_egret_eco,setup_slack_ns,0.045868
moat_egret_eco,synth_cells,6582
moat_egret_eco,timed_endpoints,16878
moat_egret_eco,wire_length_um,331348
