name,figure,value
icf,bench_accept_cycles,4
icf,bench_latency_cycles,6
icf,bench_taps,8
icf,bench_update_cycles,191
icf,cell_area_um2,879403
icf,core_area_um2,3.21609e+06
icf,die_area_um2,3.30348e+06
icf,excepted_endpoints,292
icf,exceptions,24
icf,hold_slack_ns,0.060932
icf,latency_spread_cycles,0
icf,max_delays_ns,33.85
icf,period_ns,8.85
icf,power_mw,43.88
icf,setup_slack_ns,1.54992
icf,synth_cells,51866
icf,timed_endpoints,34598
icf,update_cycles_at_12_taps,429.75
icf,wire_length_um,3.19641e+06
icf_revb,bench_accept_cycles,4
icf_revb,bench_latency_cycles,6
icf_revb,bench_taps,8
icf_revb,bench_update_cycles,191
icf_revb,cell_area_um2,879403
icf_revb,core_area_um2,3.21609e+06
icf_revb,die_area_um2,3.30348e+06
icf_revb,excepted_endpoints,292
icf_revb,exceptions,24
icf_revb,hold_slack_ns,0.060932
icf_revb,latency_spread_cycles,0
icf_revb,max_delays_ns,42.361
icf_revb,period_ns,8.511
icf_revb,power_mw,45.6314
icf_revb,setup_slack_ns,1.21092
icf_revb,synth_cells,51866
icf_revb,timed_endpoints,34598
icf_revb,update_cycles_at_12_taps,429.75
icf_revb,wire_length_um,3.19641e+06
