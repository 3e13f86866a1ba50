name,figure,value
mullite_tsm,bench_events_per_cycle,2
mullite_tsm,bench_events_per_cycle_two_banks,2
mullite_tsm,cell_area_um2,23728.5
mullite_tsm,core_area_um2,78184.5
mullite_tsm,die_area_um2,81440.4
mullite_tsm,excepted_endpoints,146
mullite_tsm,exceptions,14
mullite_tsm,hold_slack_ns,0.001962
mullite_tsm,max_delays_ns,1
mullite_tsm,period_ns,1.1198
mullite_tsm,power_mw,215.089
mullite_tsm,setup_slack_ns,0.009922
mullite_tsm,synth_cells,157299
mullite_tsm,timed_endpoints,61663
mullite_tsm,wire_length_um,1.60665e+06
