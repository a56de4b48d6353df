name,figure,value
kunming,bench_cycles,23495
kunming,bench_fill_cycles,63
kunming,bench_retire_pkc_dual,1938
kunming,bench_retire_pkc_independent,2907
kunming,bench_retire_pkc_triple,969
kunming,cell_area_um2,892046
kunming,core_area_um2,2.87984e+06
kunming,die_area_um2,5.7121e+06
kunming,excepted_endpoints,1124
kunming,exceptions,20
kunming,hold_slack_ns,0.067416
kunming,max_delays_ns,8.333
kunming,multicycles,7
kunming,period_ns,8.333
kunming,power_mw,81.3968
kunming,setup_slack_ns,0.256238
kunming,synth_cells,37068
kunming,timed_endpoints,41621
kunming,wire_length_um,5.82956e+06
kunming-eco1,bench_cycles,23495
kunming-eco1,bench_fill_cycles,63
kunming-eco1,bench_retire_pkc_dual,1938
kunming-eco1,bench_retire_pkc_independent,2907
kunming-eco1,bench_retire_pkc_triple,969
kunming-eco1,cell_area_um2,892792
kunming-eco1,core_area_um2,2.87984e+06
kunming-eco1,die_area_um2,5.7121e+06
kunming-eco1,excepted_endpoints,1226
kunming-eco1,exceptions,20
kunming-eco1,hold_slack_ns,0.067407
kunming-eco1,max_delays_ns,8.333
kunming-eco1,multicycles,7
kunming-eco1,period_ns,8.333
kunming-eco1,power_mw,81.4078
kunming-eco1,setup_slack_ns,0.256309
kunming-eco1,synth_cells,37312
kunming-eco1,timed_endpoints,41621
kunming-eco1,wire_length_um,5.85033e+06
