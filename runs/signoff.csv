name,figure,value
icf,bench_accept_cycles,4
icf,bench_latency_cycles,6
icf,bench_taps,8
icf,bench_update_cycles,191
icf,cell_area_um2,884146
icf,core_area_um2,3.21609e+06
icf,die_area_um2,3.30348e+06
icf,excepted_endpoints,292
icf,exceptions,24
icf,hold_slack_ns,0.076288
icf,latency_spread_cycles,0
icf,max_delays_ns,33.85
icf,period_ns,8.85
icf,power_mw,44.1107
icf,setup_slack_ns,1.33811
icf,synth_cells,51866
icf,timed_endpoints,34598
icf,update_cycles_at_12_taps,429.75
icf,wire_length_um,3.22163e+06
