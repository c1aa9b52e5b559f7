name,figure,value
ofi_bank,bench_cycles,94459
ofi_bank,bench_idle_end_ns,79584
ofi_bank,bench_idle_start_ns,74580
ofi_bank,bench_latency_cycles,10
ofi_bank,bench_latency_spread_cycles,0
ofi_bank,bench_random_updates_per_kcycle,1347
ofi_bank,bench_updates_per_kcycle,2000
ofi_bank,bench_workload_window_end_ns,76707
ofi_bank,bench_workload_window_start_ns,75039
ofi_bank,cell_area_um2,6037.24
ofi_bank,core_area_um2,18311.8
ofi_bank,die_area_um2,30786
ofi_bank,excepted_endpoints,0
ofi_bank,exceptions,3
ofi_bank,hold_slack_ns,0.013305
ofi_bank,period_ns,0.833
ofi_bank,power_mw,95.8495
ofi_bank,setup_slack_ns,0.036581
ofi_bank,synth_cells,38083
ofi_bank,timed_endpoints,23154
ofi_bank,wire_length_um,397417
ofi_engine,bench_cycles,94459
ofi_engine,bench_idle_end_ns,79584
ofi_engine,bench_idle_start_ns,74580
ofi_engine,bench_latency_cycles,10
ofi_engine,bench_latency_spread_cycles,0
ofi_engine,bench_random_updates_per_kcycle,1347
ofi_engine,bench_updates_per_kcycle,2000
ofi_engine,bench_workload_window_end_ns,76707
ofi_engine,bench_workload_window_start_ns,75039
ofi_engine,cell_area_um2,5535.97
ofi_engine,core_area_um2,170814
ofi_engine,die_area_um2,170814
ofi_engine,excepted_endpoints,872
ofi_engine,exceptions,14
ofi_engine,hold_slack_ns,0.010134
ofi_engine,max_delays_ns,0.833
ofi_engine,period_ns,0.833
ofi_engine,power_mw,416.236
ofi_engine,setup_slack_ns,0.021012
ofi_engine,synth_cells,16271
ofi_engine,timed_endpoints,37361
ofi_engine,wire_length_um,694493
ofi_engine-eco,bench_crossed_books,266
ofi_engine-eco,bench_cycles,94459
ofi_engine-eco,bench_idle_end_ns,79584
ofi_engine-eco,bench_idle_start_ns,74580
ofi_engine-eco,bench_latency_cycles,10
ofi_engine-eco,bench_latency_spread_cycles,0
ofi_engine-eco,bench_random_updates_per_kcycle,1347
ofi_engine-eco,bench_updates_per_kcycle,2000
ofi_engine-eco,bench_workload_window_end_ns,76707
ofi_engine-eco,bench_workload_window_start_ns,75039
ofi_engine-eco,cell_area_um2,5535.97
ofi_engine-eco,core_area_um2,170814
ofi_engine-eco,die_area_um2,170814
ofi_engine-eco,excepted_endpoints,872
ofi_engine-eco,exceptions,14
ofi_engine-eco,hold_slack_ns,0.010134
ofi_engine-eco,max_delays_ns,0.833
ofi_engine-eco,period_ns,0.833
ofi_engine-eco,power_mw,416.465
ofi_engine-eco,setup_slack_ns,0.021012
ofi_engine-eco,synth_cells,16271
ofi_engine-eco,timed_endpoints,37361
ofi_engine-eco,wire_length_um,694493
ofi_frontend,bench_cycles,94459
ofi_frontend,bench_idle_end_ns,79584
ofi_frontend,bench_idle_start_ns,74580
ofi_frontend,bench_latency_cycles,10
ofi_frontend,bench_latency_spread_cycles,0
ofi_frontend,bench_random_updates_per_kcycle,1347
ofi_frontend,bench_updates_per_kcycle,2000
ofi_frontend,bench_workload_window_end_ns,76707
ofi_frontend,bench_workload_window_start_ns,75039
ofi_frontend,cell_area_um2,9192.14
ofi_frontend,core_area_um2,11831.7
ofi_frontend,die_area_um2,12024.2
ofi_frontend,excepted_endpoints,0
ofi_frontend,exceptions,3
ofi_frontend,hold_slack_ns,0.005748
ofi_frontend,period_ns,0.833
ofi_frontend,power_mw,23.4503
ofi_frontend,setup_slack_ns,0.003329
ofi_frontend,synth_cells,49131
ofi_frontend,timed_endpoints,54738
ofi_frontend,wire_length_um,219405
ofi_frontend-eco,bench_crossed_books,266
ofi_frontend-eco,bench_cycles,94459
ofi_frontend-eco,bench_idle_end_ns,79584
ofi_frontend-eco,bench_idle_start_ns,74580
ofi_frontend-eco,bench_latency_cycles,10
ofi_frontend-eco,bench_latency_spread_cycles,0
ofi_frontend-eco,bench_random_updates_per_kcycle,1347
ofi_frontend-eco,bench_updates_per_kcycle,2000
ofi_frontend-eco,bench_workload_window_end_ns,76707
ofi_frontend-eco,bench_workload_window_start_ns,75039
ofi_frontend-eco,cell_area_um2,9198.55
ofi_frontend-eco,core_area_um2,11831.7
ofi_frontend-eco,die_area_um2,12024.2
ofi_frontend-eco,excepted_endpoints,0
ofi_frontend-eco,exceptions,3
ofi_frontend-eco,hold_slack_ns,0.005748
ofi_frontend-eco,period_ns,0.833
ofi_frontend-eco,power_mw,23.6782
ofi_frontend-eco,setup_slack_ns,0.003232
ofi_frontend-eco,synth_cells,49055
ofi_frontend-eco,timed_endpoints,54738
ofi_frontend-eco,wire_length_um,219833
