name,figure,value
alness_sib,bench_conceal_latency_clocks,1
alness_sib,bench_concealed_rate_pct,100
alness_sib,bench_cycles,104972
alness_sib,bench_stored_rate_pct,100
alness_sib,cell_area_um2,757467
alness_sib,core_area_um2,3.89286e+06
alness_sib,die_area_um2,4.01562e+06
alness_sib,excepted_endpoints,4220
alness_sib,exceptions,14
alness_sib,hold_slack_ns,0.050392
alness_sib,max_delays_ns,12
alness_sib,period_ns,8.333
alness_sib,power_mw,105.277
alness_sib,setup_slack_ns,0.232052
alness_sib,synth_cells,24751
alness_sib,timed_endpoints,27396
alness_sib,wire_length_um,4.32485e+06
alness_sib_eco,bench_conceal_latency_clocks,1
alness_sib_eco,bench_concealed_rate_pct,100
alness_sib_eco,bench_cycles,105208
alness_sib_eco,bench_stored_rate_pct,100
alness_sib_eco,cell_area_um2,758290
alness_sib_eco,core_area_um2,3.89286e+06
alness_sib_eco,die_area_um2,4.01562e+06
alness_sib_eco,eco_cells_touched,63
alness_sib_eco,excepted_endpoints,4220
alness_sib_eco,exceptions,14
alness_sib_eco,hold_slack_ns,0.050297
alness_sib_eco,max_delays_ns,12
alness_sib_eco,period_ns,8.039
alness_sib_eco,power_mw,108.936
alness_sib_eco,setup_slack_ns,0.166855
alness_sib_eco,synth_cells,24751
alness_sib_eco,timed_endpoints,27396
alness_sib_eco,wire_length_um,4.3243e+06
