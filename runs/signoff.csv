name,figure,value
ofi_bank,bench_crossed_books,266
ofi_bank,bench_cycles,101985
ofi_bank,bench_idle_end_ns,79177
ofi_bank,bench_idle_start_ns,74558
ofi_bank,bench_latency_cycles,10
ofi_bank,bench_latency_spread_cycles,0
ofi_bank,bench_random_updates_per_kcycle,1360
ofi_bank,bench_updates_per_kcycle,2000
ofi_bank,bench_workload_window_end_ns,76521
ofi_bank,bench_workload_window_start_ns,74981
ofi_bank,cell_area_um2,6398.45
ofi_bank,core_area_um2,18311.8
ofi_bank,die_area_um2,30786
ofi_bank,excepted_endpoints,0
ofi_bank,exceptions,3
ofi_bank,hold_slack_ns,0.011959
ofi_bank,period_ns,0.769
ofi_bank,power_mw,105.378
ofi_bank,setup_slack_ns,0.044592
ofi_bank,synth_cells,38452
ofi_bank,timed_endpoints,26490
ofi_bank,wire_length_um,409346
ofi_engine,bench_crossed_books,266
ofi_engine,bench_cycles,101985
ofi_engine,bench_idle_end_ns,79177
ofi_engine,bench_idle_start_ns,74558
ofi_engine,bench_latency_cycles,10
ofi_engine,bench_latency_spread_cycles,0
ofi_engine,bench_random_updates_per_kcycle,1360
ofi_engine,bench_updates_per_kcycle,2000
ofi_engine,bench_workload_window_end_ns,76521
ofi_engine,bench_workload_window_start_ns,74981
ofi_engine,cell_area_um2,5081.16
ofi_engine,core_area_um2,170814
ofi_engine,die_area_um2,170814
ofi_engine,excepted_endpoints,872
ofi_engine,exceptions,14
ofi_engine,hold_slack_ns,0.006333
ofi_engine,max_delays_ns,0.769
ofi_engine,period_ns,0.769
ofi_engine,power_mw,457.768
ofi_engine,setup_slack_ns,0.017977
ofi_engine,synth_cells,16282
ofi_engine,timed_endpoints,37361
ofi_engine,wire_length_um,686594
ofi_frontend,bench_crossed_books,266
ofi_frontend,bench_cycles,101985
ofi_frontend,bench_idle_end_ns,79177
ofi_frontend,bench_idle_start_ns,74558
ofi_frontend,bench_latency_cycles,10
ofi_frontend,bench_latency_spread_cycles,0
ofi_frontend,bench_random_updates_per_kcycle,1360
ofi_frontend,bench_updates_per_kcycle,2000
ofi_frontend,bench_workload_window_end_ns,76521
ofi_frontend,bench_workload_window_start_ns,74981
ofi_frontend,cell_area_um2,9487.95
ofi_frontend,core_area_um2,11831.7
ofi_frontend,die_area_um2,12024.2
ofi_frontend,excepted_endpoints,0
ofi_frontend,exceptions,3
ofi_frontend,hold_slack_ns,0.00552
ofi_frontend,period_ns,0.769
ofi_frontend,power_mw,26.4557
ofi_frontend,setup_slack_ns,0.023445
ofi_frontend,synth_cells,49803
ofi_frontend,timed_endpoints,57922
ofi_frontend,wire_length_um,226358
