name,figure,value
mib_bank,bench_accepted_per_kcycle,2380
mib_bank,bench_cycles,44089
mib_bank,bench_idle_end_ns,11197
mib_bank,bench_idle_start_ns,10597
mib_bank,bench_stall_cycles,0
mib_bank,bench_workload_end_ns,9838
mib_bank,bench_workload_start_ns,598
mib_bank,cell_area_um2,3805.86
mib_bank,core_area_um2,18856.3
mib_bank,die_area_um2,18895.7
mib_bank,excepted_endpoints,0
mib_bank,exceptions,1
mib_bank,hold_slack_ns,0.014662
mib_bank,period_ns,1
mib_bank,power_mw,15.0545
mib_bank,setup_slack_ns,0.012643
mib_bank,synth_cells,23188
mib_bank,timed_endpoints,14788
mib_bank,wire_length_um,179726
mib_engine,bench_accepted_per_kcycle,2380
mib_engine,bench_cycles,44089
mib_engine,bench_idle_end_ns,11197
mib_engine,bench_idle_start_ns,10597
mib_engine,bench_stall_cycles,0
mib_engine,bench_workload_end_ns,9838
mib_engine,bench_workload_start_ns,598
mib_engine,cell_area_um2,5561.7
mib_engine,core_area_um2,92050.9
mib_engine,die_area_um2,92173
mib_engine,excepted_endpoints,304
mib_engine,exceptions,7
mib_engine,hold_slack_ns,0.005041
mib_engine,max_delays_ns,1
mib_engine,period_ns,1
mib_engine,power_mw,73.0871
mib_engine,setup_slack_ns,0.008484
mib_engine,synth_cells,34656
mib_engine,timed_endpoints,31136
mib_engine,wire_length_um,307142
