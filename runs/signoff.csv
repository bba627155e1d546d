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
