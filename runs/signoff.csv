name,figure,value
eja,bench_cdr_latency_cycles,14
eja,bench_symbols_per_cycle,7.9702
eja,bench_symbols_per_cycle_n127,7.8992
eja,bench_symbols_per_cycle_n33,7.9012
eja,cell_area_um2,12586
eja,core_area_um2,41146.1
eja,die_area_um2,42965.9
eja,excepted_endpoints,700
eja,exceptions,22
eja,hold_slack_ns,0.005018
eja,max_delays_ns,11
eja,period_ns,1
eja,power_mw,49.7885
eja,setup_slack_ns,0.005572
eja,synth_cells,85369
eja,timed_endpoints,34214
eja,wire_length_um,572406
eja_eco1,bench_cdr_latency_cycles,14
eja_eco1,bench_symbols_per_cycle,7.9702
eja_eco1,bench_symbols_per_cycle_n127,7.8992
eja_eco1,bench_symbols_per_cycle_n33,7.9012
eja_eco1,bench_symbols_per_cycle_n46,7.9092
eja_eco1,cell_area_um2,12630.2
eja_eco1,core_area_um2,41146.1
eja_eco1,die_area_um2,42965.9
eja_eco1,excepted_endpoints,700
eja_eco1,exceptions,22
eja_eco1,hold_slack_ns,0.005601
eja_eco1,max_delays_ns,11
eja_eco1,period_ns,1
eja_eco1,power_mw,49.8572
eja_eco1,setup_slack_ns,0.004045
eja_eco1,synth_cells,85326
eja_eco1,timed_endpoints,34334
eja_eco1,wire_length_um,577673
eja_eco2,bench_cdr_latency_cycles,14
eja_eco2,bench_symbols_per_cycle,7.9702
eja_eco2,bench_symbols_per_cycle_n127,7.8992
eja_eco2,bench_symbols_per_cycle_n33,7.9012
eja_eco2,bench_symbols_per_cycle_n46,7.9092
eja_eco2,cell_area_um2,12630.2
eja_eco2,core_area_um2,41146.1
eja_eco2,die_area_um2,42965.9
eja_eco2,excepted_endpoints,700
eja_eco2,exceptions,22
eja_eco2,hold_slack_ns,0.006452
eja_eco2,max_delays_ns,11
eja_eco2,period_ns,1
eja_eco2,power_mw,49.4859
eja_eco2,setup_slack_ns,0.004197
eja_eco2,synth_cells,85326
eja_eco2,timed_endpoints,34334
eja_eco2,wire_length_um,577673
eja_eco3,bench_cdr_latency_cycles,13
eja_eco3,bench_symbols_per_cycle,7.9721
eja_eco3,bench_symbols_per_cycle_n127,7.8992
eja_eco3,bench_symbols_per_cycle_n33,7.9012
eja_eco3,bench_symbols_per_cycle_n46,7.9092
eja_eco3,bench_workload_end_ns,46102
eja_eco3,cell_area_um2,12627.1
eja_eco3,core_area_um2,41146.1
eja_eco3,die_area_um2,42965.9
eja_eco3,excepted_endpoints,700
eja_eco3,exceptions,22
eja_eco3,hold_slack_ns,0.006712
eja_eco3,max_delays_ns,11
eja_eco3,period_ns,1
eja_eco3,power_mw,49.4317
eja_eco3,setup_slack_ns,0.003014
eja_eco3,synth_cells,85603
eja_eco3,timed_endpoints,34258
eja_eco3,wire_length_um,580760
