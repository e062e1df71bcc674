name,figure,value
mib_bank,bench_accepted_per_kcycle,2380
mib_bank,bench_cycles,44089
mib_bank,bench_idle_end_ns,11197
mib_bank,bench_idle_start_ns,10597
mib_bank,bench_stall_cycles,0
mib_bank,bench_workload_end_ns,9838
mib_bank,bench_workload_start_ns,598
mib_bank,cell_area_um2,3793.95
mib_bank,core_area_um2,18856.3
mib_bank,die_area_um2,18895.7
mib_bank,excepted_endpoints,0
mib_bank,exceptions,1
mib_bank,hold_slack_ns,0.002267
mib_bank,period_ns,1
mib_bank,power_mw,15.1301
mib_bank,setup_slack_ns,0.022535
mib_bank,synth_cells,23188
mib_bank,timed_endpoints,14788
mib_bank,wire_length_um,179527
