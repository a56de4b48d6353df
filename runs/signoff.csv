name,figure,value
kunming,bench_cycles,23881
kunming,bench_fill_cycles,63
kunming,bench_retire_pkc_dual,1938
kunming,bench_retire_pkc_independent,2907
kunming,bench_retire_pkc_triple,969
kunming,cell_area_um2,914735
kunming,core_area_um2,2.24029e+06
kunming,die_area_um2,4.7961e+06
kunming,excepted_endpoints,1198
kunming,exceptions,20
kunming,hold_slack_ns,0.008944
kunming,max_delays_ns,8.333
kunming,multicycles,7
kunming,period_ns,8.333
kunming,power_mw,83.1413
kunming,setup_slack_ns,0.02152
kunming,synth_cells,37587
kunming,timed_endpoints,42132
kunming,wire_length_um,4.88429e+06
