name,figure,value
rsse,bench_cycles,15241
rsse,bench_symbols_per_cycle,1
rsse,bench_window_end_ns,40054.2
rsse,bench_window_start_ns,31780
rsse,cell_area_um2,16782.2
rsse,core_area_um2,59921.5
rsse,die_area_um2,60466.2
rsse,excepted_endpoints,1262
rsse,exceptions,10
rsse,hold_slack_ns,0.008726
rsse,max_delays_ns,0.851
rsse,period_ns,0.851
rsse,power_mw,102.665
rsse,setup_slack_ns,0.041632
rsse,synth_cells,96275
rsse,timed_endpoints,87786
rsse,wire_length_um,524680
rsse_pair,bench_cycles,5229
rsse_pair,cell_area_um2,26.0399
rsse_pair,core_area_um2,132532
rsse_pair,die_area_um2,133324
rsse_pair,excepted_endpoints,24
rsse_pair,exceptions,14
rsse_pair,hold_slack_ns,0.036762
rsse_pair,max_delays_ns,0.851
rsse_pair,period_ns,0.851
rsse_pair,power_mw,205.359
rsse_pair,setup_slack_ns,0.124879
rsse_pair,synth_cells,0
rsse_pair,timed_endpoints,608
rsse_pair,wire_length_um,5527.88
