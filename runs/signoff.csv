name,figure,value
rsse,bench_cycles,15241
rsse,bench_symbols_per_cycle,1
rsse,bench_window_end_ns,40054.2
rsse,bench_window_start_ns,31780
rsse,cell_area_um2,17046.1
rsse,core_area_um2,59921.5
rsse,die_area_um2,60466.2
rsse,excepted_endpoints,1262
rsse,exceptions,10
rsse,hold_slack_ns,0.00944
rsse,max_delays_ns,0.851
rsse,period_ns,0.851
rsse,power_mw,103.42
rsse,setup_slack_ns,0.044434
rsse,synth_cells,97115
rsse,timed_endpoints,88672
rsse,wire_length_um,542079
rsse_eco,bench_cycles,15241
rsse_eco,bench_symbols_per_cycle,1
rsse_eco,bench_window_end_ns,40054.2
rsse_eco,bench_window_start_ns,31780
rsse_eco,cell_area_um2,16809.2
rsse_eco,core_area_um2,59921.5
rsse_eco,die_area_um2,60466.2
rsse_eco,excepted_endpoints,1262
rsse_eco,exceptions,10
rsse_eco,hold_slack_ns,0.009566
rsse_eco,max_delays_ns,0.851
rsse_eco,period_ns,0.851
rsse_eco,power_mw,102.921
rsse_eco,setup_slack_ns,0.041677
rsse_eco,synth_cells,96652
rsse_eco,timed_endpoints,88292
rsse_eco,wire_length_um,533849
rsse_pair,bench_cycles,5229
rsse_pair,cell_area_um2,26.0399
rsse_pair,core_area_um2,132532
rsse_pair,die_area_um2,133324
rsse_pair,excepted_endpoints,24
rsse_pair,exceptions,14
rsse_pair,hold_slack_ns,0.037219
rsse_pair,max_delays_ns,0.851
rsse_pair,period_ns,0.851
rsse_pair,power_mw,206.869
rsse_pair,setup_slack_ns,0.12807
rsse_pair,synth_cells,0
rsse_pair,timed_endpoints,608
rsse_pair,wire_length_um,5536.44
rsse_pair_eco,bench_cycles,5229
rsse_pair_eco,cell_area_um2,26.0399
rsse_pair_eco,core_area_um2,132532
rsse_pair_eco,die_area_um2,133324
rsse_pair_eco,excepted_endpoints,24
rsse_pair_eco,exceptions,14
rsse_pair_eco,hold_slack_ns,0.035911
rsse_pair_eco,max_delays_ns,0.851
rsse_pair_eco,period_ns,0.851
rsse_pair_eco,power_mw,205.871
rsse_pair_eco,setup_slack_ns,0.129574
rsse_pair_eco,synth_cells,0
rsse_pair_eco,timed_endpoints,608
rsse_pair_eco,wire_length_um,5525.45
