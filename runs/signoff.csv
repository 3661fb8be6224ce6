name,figure,value
icf,bench_accept_cycles,4
icf,bench_latency_cycles,6
icf,bench_taps,8
icf,bench_update_cycles,191
icf,cell_area_um2,853594
icf,core_area_um2,3.13986e+06
icf,die_area_um2,3.22621e+06
icf,excepted_endpoints,292
icf,exceptions,24
icf,hold_slack_ns,0.069259
icf,latency_spread_cycles,0
icf,max_delays_ns,33.85
icf,period_ns,8.85
icf,power_mw,28.3711
icf,setup_slack_ns,1.46128
icf,synth_cells,43523
icf,timed_endpoints,35792
icf,update_cycles_at_12_taps,429.75
icf,wire_length_um,2.93113e+06
icf_a1,bench_accept_cycles,4
icf_a1,bench_latency_cycles,6
icf_a1,bench_taps,8
icf_a1,bench_update_cycles,191
icf_a1,cell_area_um2,853594
icf_a1,core_area_um2,3.13986e+06
icf_a1,die_area_um2,3.22621e+06
icf_a1,excepted_endpoints,492
icf_a1,exceptions,24
icf_a1,hold_slack_ns,0.069281
icf_a1,latency_spread_cycles,0
icf_a1,max_delays_ns,33.85
icf_a1,period_ns,8.85
icf_a1,power_mw,28.3781
icf_a1,setup_slack_ns,1.46133
icf_a1,synth_cells,43677
icf_a1,timed_endpoints,35792
icf_a1,update_cycles_at_12_taps,429.75
icf_a1,wire_length_um,2.94281e+06
icf_a2,bench_accept_cycles,4
icf_a2,bench_latency_cycles,6
icf_a2,bench_taps,8
icf_a2,bench_update_cycles,191
icf_a2,cell_area_um2,860603
icf_a2,cells_changed,699
icf_a2,cells_kept_in_place,0
icf_a2,core_area_um2,3.13986e+06
icf_a2,die_area_um2,3.22621e+06
icf_a2,excepted_endpoints,620
icf_a2,exceptions,24
icf_a2,hold_slack_ns,0.069356
icf_a2,latency_spread_cycles,0
icf_a2,max_delays_ns,33.85
icf_a2,period_ns,8.85
icf_a2,power_mw,28.6971
icf_a2,setup_slack_ns,1.30979
icf_a2,synth_cells,44011
icf_a2,timed_endpoints,36032
icf_a2,update_cycles_at_12_taps,429.75
icf_a2,wire_length_um,3.07071e+06
icf_a3,bench_accept_cycles,4
icf_a3,bench_latency_cycles,6
icf_a3,bench_taps,8
icf_a3,bench_update_cycles,191
icf_a3,cell_area_um2,862388
icf_a3,core_area_um2,3.13986e+06
icf_a3,die_area_um2,3.22621e+06
icf_a3,excepted_endpoints,650
icf_a3,exceptions,24
icf_a3,hold_slack_ns,0.078873
icf_a3,latency_spread_cycles,0
icf_a3,max_delays_ns,33.85
icf_a3,period_ns,8.85
icf_a3,power_mw,29.0503
icf_a3,setup_slack_ns,1.50666
icf_a3,synth_cells,44153
icf_a3,timed_endpoints,36026
icf_a3,update_cycles_at_12_taps,429.75
icf_a3,wire_length_um,3.00558e+06
icf_b1,bench_accept_cycles,4
icf_b1,bench_latency_cycles,6
icf_b1,bench_taps,8
icf_b1,bench_update_cycles,191
icf_b1,cell_area_um2,853594
icf_b1,cells_touched,0
icf_b1,core_area_um2,3.13986e+06
icf_b1,die_area_um2,3.22621e+06
icf_b1,excepted_endpoints,492
icf_b1,exceptions,24
icf_b1,hold_slack_ns,0.069281
icf_b1,latency_spread_cycles,0
icf_b1,max_delays_ns,42.361
icf_b1,period_ns,8.511
icf_b1,power_mw,29.516
icf_b1,setup_slack_ns,1.12233
icf_b1,synth_cells,43677
icf_b1,timed_endpoints,35792
icf_b1,update_cycles_at_12_taps,429.75
icf_b1,wire_length_um,2.94281e+06
icf_b2,bench_accept_cycles,4
icf_b2,bench_latency_cycles,6
icf_b2,bench_taps,8
icf_b2,bench_update_cycles,191
icf_b2,cell_area_um2,860603
icf_b2,cells_changed,699
icf_b2,cells_kept_in_place,0
icf_b2,core_area_um2,3.13986e+06
icf_b2,die_area_um2,3.22621e+06
icf_b2,excepted_endpoints,620
icf_b2,exceptions,24
icf_b2,hold_slack_ns,0.069356
icf_b2,latency_spread_cycles,0
icf_b2,max_delays_ns,42.361
icf_b2,period_ns,8.511
icf_b2,power_mw,29.8476
icf_b2,setup_slack_ns,0.970787
icf_b2,synth_cells,44011
icf_b2,timed_endpoints,36032
icf_b2,update_cycles_at_12_taps,429.75
icf_b2,wire_length_um,3.07071e+06
icf_b3,bench_accept_cycles,4
icf_b3,bench_latency_cycles,6
icf_b3,bench_taps,8
icf_b3,bench_update_cycles,191
icf_b3,cell_area_um2,862388
icf_b3,core_area_um2,3.13986e+06
icf_b3,die_area_um2,3.22621e+06
icf_b3,excepted_endpoints,650
icf_b3,exceptions,24
icf_b3,hold_slack_ns,0.078873
icf_b3,latency_spread_cycles,0
icf_b3,max_delays_ns,42.361
icf_b3,period_ns,8.511
icf_b3,power_mw,30.207
icf_b3,setup_slack_ns,1.16766
icf_b3,synth_cells,44153
icf_b3,timed_endpoints,36026
icf_b3,update_cycles_at_12_taps,429.75
icf_b3,wire_length_um,3.00558e+06
icf_f140,bench_accept_cycles,4
icf_f140,bench_latency_cycles,6
icf_f140,bench_taps,8
icf_f140,bench_update_cycles,191
icf_f140,cell_area_um2,865398
icf_f140,core_area_um2,3.13986e+06
icf_f140,die_area_um2,3.22621e+06
icf_f140,excepted_endpoints,522
icf_f140,exceptions,24
icf_f140,hold_slack_ns,0.095568
icf_f140,latency_spread_cycles,0
icf_f140,max_delays_ns,40.992
icf_f140,period_ns,7.142
icf_f140,power_mw,35.841
icf_f140,setup_slack_ns,0.576722
icf_f140,synth_cells,45003
icf_f140,timed_endpoints,35788
icf_f140,update_cycles_at_12_taps,429.75
icf_f140,wire_length_um,2.9851e+06
icf_m8,bench_accept_cycles,4
icf_m8,bench_latency_cycles,6
icf_m8,bench_taps,8
icf_m8,bench_update_cycles,191
icf_m8,cell_area_um2,845694
icf_m8,core_area_um2,2.87994e+06
icf_m8,die_area_um2,2.96296e+06
icf_m8,excepted_endpoints,522
icf_m8,exceptions,24
icf_m8,hold_slack_ns,0.099647
icf_m8,latency_spread_cycles,0
icf_m8,max_delays_ns,33.85
icf_m8,period_ns,8.85
icf_m8,power_mw,28.6348
icf_m8,setup_slack_ns,1.1259
icf_m8,synth_cells,44032
icf_m8,timed_endpoints,35688
icf_m8,update_cycles_at_12_taps,429.75
icf_m8,wire_length_um,2.81322e+06
icf_m8_b,bench_accept_cycles,4
icf_m8_b,bench_latency_cycles,6
icf_m8_b,bench_taps,8
icf_m8_b,bench_update_cycles,191
icf_m8_b,cell_area_um2,845694
icf_m8_b,core_area_um2,2.87994e+06
icf_m8_b,die_area_um2,2.96296e+06
icf_m8_b,excepted_endpoints,522
icf_m8_b,exceptions,24
icf_m8_b,hold_slack_ns,0.099647
icf_m8_b,latency_spread_cycles,0
icf_m8_b,max_delays_ns,42.361
icf_m8_b,period_ns,8.511
icf_m8_b,power_mw,29.7748
icf_m8_b,setup_slack_ns,0.786896
icf_m8_b,synth_cells,44032
icf_m8_b,timed_endpoints,35688
icf_m8_b,update_cycles_at_12_taps,429.75
icf_m8_b,wire_length_um,2.81322e+06
icf_revb,bench_accept_cycles,4
icf_revb,bench_latency_cycles,6
icf_revb,bench_taps,8
icf_revb,bench_update_cycles,191
icf_revb,cell_area_um2,853594
icf_revb,core_area_um2,3.13986e+06
icf_revb,die_area_um2,3.22621e+06
icf_revb,excepted_endpoints,292
icf_revb,exceptions,24
icf_revb,hold_slack_ns,0.069259
icf_revb,latency_spread_cycles,0
icf_revb,max_delays_ns,42.361
icf_revb,period_ns,8.511
icf_revb,power_mw,29.5087
icf_revb,setup_slack_ns,1.12228
icf_revb,synth_cells,43523
icf_revb,timed_endpoints,35792
icf_revb,update_cycles_at_12_taps,429.75
icf_revb,wire_length_um,2.93113e+06
icf_t12,bench_accept_cycles,4
icf_t12,bench_latency_cycles,6
icf_t12,bench_taps,12
icf_t12,bench_update_cycles,331
icf_t12,cell_area_um2,1.0547e+06
icf_t12,core_area_um2,3.53019e+06
icf_t12,die_area_um2,3.62171e+06
icf_t12,excepted_endpoints,522
icf_t12,exceptions,24
icf_t12,hold_slack_ns,0.079957
icf_t12,latency_spread_cycles,0
icf_t12,max_delays_ns,33.85
icf_t12,period_ns,8.85
icf_t12,power_mw,33.2741
icf_t12,setup_slack_ns,1.42538
icf_t12,synth_cells,54281
icf_t12,timed_endpoints,44628
icf_t12,wire_length_um,3.68133e+06
icf_t12_b,bench_accept_cycles,4
icf_t12_b,bench_latency_cycles,6
icf_t12_b,bench_taps,12
icf_t12_b,bench_update_cycles,331
icf_t12_b,cell_area_um2,1.0547e+06
icf_t12_b,core_area_um2,3.53019e+06
icf_t12_b,die_area_um2,3.62171e+06
icf_t12_b,excepted_endpoints,522
icf_t12_b,exceptions,24
icf_t12_b,hold_slack_ns,0.079957
icf_t12_b,latency_spread_cycles,0
icf_t12_b,max_delays_ns,42.361
icf_t12_b,period_ns,8.511
icf_t12_b,power_mw,34.6264
icf_t12_b,setup_slack_ns,1.08638
icf_t12_b,synth_cells,54281
icf_t12_b,timed_endpoints,44628
icf_t12_b,wire_length_um,3.68133e+06
