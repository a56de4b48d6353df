name,figure,value
kunming,bench_cycles,23881
kunming,bench_fill_cycles,63
kunming,bench_retire_pkc_dual,1938
kunming,bench_retire_pkc_independent,2907
kunming,bench_retire_pkc_triple,969
kunming,cell_area_um2,900108
kunming,core_area_um2,2.87984e+06
kunming,die_area_um2,5.7121e+06
kunming,excepted_endpoints,1247
kunming,exceptions,23
kunming,hold_slack_ns,0.038151
kunming,max_delays_ns,8.333
kunming,multicycles,7
kunming,period_ns,8.333
kunming,power_mw,82.325
kunming,setup_slack_ns,0.038467
kunming,synth_cells,37352
kunming,timed_endpoints,42164
kunming,wire_length_um,5.57324e+06
