name,figure,value
icf,bench_accept_cycles,4
icf,bench_latency_cycles,6
icf,bench_taps,8
icf,bench_update_cycles,191
icf,cell_area_um2,841285
icf,core_area_um2,3.13986e+06
icf,die_area_um2,3.22621e+06
icf,excepted_endpoints,292
icf,exceptions,24
icf,hold_slack_ns,0.029423
icf,latency_spread_cycles,0
icf,max_delays_ns,33.85
icf,period_ns,8.85
icf,power_mw,28.4137
icf,setup_slack_ns,1.4386
icf,synth_cells,43523
icf,timed_endpoints,35792
icf,update_cycles_at_12_taps,429.75
icf,wire_length_um,2.92465e+06
icf_revb,bench_accept_cycles,4
icf_revb,bench_latency_cycles,6
icf_revb,bench_taps,8
icf_revb,bench_update_cycles,191
icf_revb,cell_area_um2,841285
icf_revb,core_area_um2,3.13986e+06
icf_revb,die_area_um2,3.22621e+06
icf_revb,excepted_endpoints,292
icf_revb,exceptions,24
icf_revb,hold_slack_ns,0.029423
icf_revb,latency_spread_cycles,0
icf_revb,max_delays_ns,42.361
icf_revb,period_ns,8.511
icf_revb,power_mw,29.553
icf_revb,setup_slack_ns,1.0996
icf_revb,synth_cells,43523
icf_revb,timed_endpoints,35792
icf_revb,update_cycles_at_12_taps,429.75
icf_revb,wire_length_um,2.92465e+06
