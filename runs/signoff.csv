name,figure,value
kunming,bench_cycles,23495
kunming,bench_fill_cycles,63
kunming,bench_retire_pkc_dual,1938
kunming,bench_retire_pkc_independent,2907
kunming,bench_retire_pkc_triple,969
kunming,cell_area_um2,902245
kunming,core_area_um2,2.87984e+06
kunming,die_area_um2,5.7121e+06
kunming,excepted_endpoints,1224
kunming,exceptions,20
kunming,hold_slack_ns,0.041721
kunming,max_delays_ns,8.333
kunming,multicycles,7
kunming,period_ns,8.333
kunming,power_mw,82.7888
kunming,setup_slack_ns,0.142171
kunming,synth_cells,37362
kunming,timed_endpoints,42164
kunming,wire_length_um,5.60016e+06
kunming-eco2,bench_cycles,23881
kunming-eco2,bench_fill_cycles,63
kunming-eco2,bench_retire_pkc_dual,1938
kunming-eco2,bench_retire_pkc_independent,2907
kunming-eco2,bench_retire_pkc_triple,969
kunming-eco2,cell_area_um2,902245
kunming-eco2,core_area_um2,2.87984e+06
kunming-eco2,die_area_um2,5.7121e+06
kunming-eco2,excepted_endpoints,1226
kunming-eco2,exceptions,20
kunming-eco2,hold_slack_ns,0.041408
kunming-eco2,max_delays_ns,8.333
kunming-eco2,multicycles,7
kunming-eco2,period_ns,8.333
kunming-eco2,power_mw,82.588
kunming-eco2,setup_slack_ns,0.142121
kunming-eco2,synth_cells,37587
kunming-eco2,timed_endpoints,42164
kunming-eco2,wire_length_um,5.6014e+06
