name,figure,value
emt_part,bench_cycles,8376
emt_part,bench_latency_cycles,24
emt_part,bench_lookups_per_kcycle,2000
emt_part,bench_shift_end_ns,2820
emt_part,bench_shift_start_ns,1590
emt_part,cell_area_um2,3221.87
emt_part,core_area_um2,21338.4
emt_part,die_area_um2,21678.8
emt_part,excepted_endpoints,0
emt_part,exceptions,3
emt_part,hold_slack_ns,0.00973
emt_part,period_ns,0.909
emt_part,power_mw,32.0732
emt_part,setup_slack_ns,0.10109
emt_part,synth_cells,14471
emt_part,timed_endpoints,34584
emt_part,wire_length_um,200774
emt_pool,bench_cycles,8376
emt_pool,bench_latency_cycles,24
emt_pool,bench_lookups_per_kcycle,2000
emt_pool,bench_shift_end_ns,2820
emt_pool,bench_shift_start_ns,1590
emt_pool,cell_area_um2,7437.72
emt_pool,core_area_um2,255563
emt_pool,die_area_um2,258107
emt_pool,excepted_endpoints,1022
emt_pool,exceptions,26
emt_pool,hold_slack_ns,0.010077
emt_pool,max_delays_ns,5.909
emt_pool,period_ns,0.909
emt_pool,power_mw,296.03
emt_pool,setup_slack_ns,0.049631
emt_pool,synth_cells,37546
emt_pool,timed_endpoints,87203
emt_pool,wire_length_um,1.00209e+06
