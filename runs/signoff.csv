name,figure,value
fce,bench_latency_cycles,17.12
fce,bench_latency_last_record_cycles,19.16
fce,bench_records_per_cycle,1
fce,bench_records_per_cycle_alternating,1
fce,bench_records_per_cycle_backlog,1
fce,bench_records_per_cycle_mixed,1
fce,bench_split_records_per_cycle,1
fce,cell_area_um2,1.13058e+06
fce,core_area_um2,3.74748e+06
fce,die_area_um2,3.74748e+06
fce,excepted_endpoints,1459
fce,exceptions,18
fce,hold_slack_ns,0.060497
fce,max_delays_ns,8
fce,period_ns,8.333
fce,power_mw,58.0783
fce,setup_slack_ns,0.247616
fce,synth_cells,50177
fce,timed_endpoints,36929
fce,wire_length_um,5.59217e+06
fce_133,bench_latency_cycles,17.13
fce_133,bench_latency_last_record_cycles,19.13
fce_133,bench_records_per_cycle,1
fce_133,bench_records_per_cycle_alternating,1
fce_133,bench_records_per_cycle_backlog,1
fce_133,bench_records_per_cycle_mixed,1
fce_133,bench_split_records_per_cycle,1
fce_133,cell_area_um2,1.1291e+06
fce_133,core_area_um2,3.74748e+06
fce_133,die_area_um2,3.74748e+06
fce_133,excepted_endpoints,1497
fce_133,exceptions,20
fce_133,hold_slack_ns,0.059465
fce_133,max_delays_ns,10.5
fce_133,period_ns,7.5
fce_133,power_mw,65.4722
fce_133,setup_slack_ns,0.14238
fce_133,synth_cells,50731
fce_133,timed_endpoints,37252
fce_133,wire_length_um,5.97406e+06
fce_eco1,bench_latency_cycles,17.12
fce_eco1,bench_latency_last_record_cycles,19.16
fce_eco1,bench_records_per_cycle,1
fce_eco1,bench_records_per_cycle_alternating,1
fce_eco1,bench_records_per_cycle_backlog,1
fce_eco1,bench_records_per_cycle_mixed,1
fce_eco1,bench_split_records_per_cycle,1
fce_eco1,cell_area_um2,1.13581e+06
fce_eco1,core_area_um2,3.74748e+06
fce_eco1,die_area_um2,3.74748e+06
fce_eco1,excepted_endpoints,1461
fce_eco1,exceptions,18
fce_eco1,hold_slack_ns,0.050987
fce_eco1,max_delays_ns,8
fce_eco1,period_ns,8.333
fce_eco1,power_mw,58.5691
fce_eco1,setup_slack_ns,0.124982
fce_eco1,synth_cells,50865
fce_eco1,timed_endpoints,37250
fce_eco1,wire_length_um,5.80694e+06
fce_rev03,bench_latency_cycles,17.12
fce_rev03,bench_latency_last_record_cycles,19.16
fce_rev03,bench_records_per_cycle,1
fce_rev03,bench_records_per_cycle_alternating,1
fce_rev03,bench_records_per_cycle_backlog,1
fce_rev03,bench_records_per_cycle_mixed,1
fce_rev03,bench_records_per_cycle_one_cycle_backlog,1
fce_rev03,bench_split_records_per_cycle,1
fce_rev03,cell_area_um2,1.12636e+06
fce_rev03,core_area_um2,3.74748e+06
fce_rev03,die_area_um2,3.74748e+06
fce_rev03,excepted_endpoints,1461
fce_rev03,exceptions,18
fce_rev03,hold_slack_ns,0.053797
fce_rev03,max_delays_ns,8
fce_rev03,period_ns,8.333
fce_rev03,power_mw,60.8064
fce_rev03,setup_slack_ns,0.250249
fce_rev03,synth_cells,53879
fce_rev03,timed_endpoints,37655
fce_rev03,wire_length_um,6.43841e+06
fce_rev03_133,bench_latency_cycles,17.13
fce_rev03_133,bench_latency_last_record_cycles,19.13
fce_rev03_133,bench_records_per_cycle,1
fce_rev03_133,bench_records_per_cycle_alternating,1
fce_rev03_133,bench_records_per_cycle_backlog,1
fce_rev03_133,bench_records_per_cycle_mixed,1
fce_rev03_133,bench_records_per_cycle_one_cycle_backlog,1
fce_rev03_133,bench_split_records_per_cycle,1
fce_rev03_133,cell_area_um2,1.13977e+06
fce_rev03_133,core_area_um2,3.74748e+06
fce_rev03_133,die_area_um2,3.74748e+06
fce_rev03_133,excepted_endpoints,1503
fce_rev03_133,exceptions,20
fce_rev03_133,hold_slack_ns,0.071551
fce_rev03_133,max_delays_ns,10.5
fce_rev03_133,period_ns,7.5
fce_rev03_133,power_mw,68.2552
fce_rev03_133,setup_slack_ns,0.073678
fce_rev03_133,synth_cells,53758
fce_rev03_133,timed_endpoints,37701
fce_rev03_133,wire_length_um,6.38555e+06
