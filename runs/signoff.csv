name,figure,value
rseq,bench_cycles_per_cell,2
rseq,cell_area_um2,10218.6
rseq,cell_power_mw,22.1211
rseq,core_area_um2,45891.9
rseq,die_area_um2,47777.5
rseq,excepted_endpoints,194
rseq,exceptions,33
rseq,hold_slack_ns,0.01037
rseq,max_delays_ns,0.7
rseq,period_ns,0.8
rseq,power_mw,100.46
rseq,setup_slack_ns,0.031743
rseq,synth_cells,46710
rseq,timed_endpoints,102562
rseq,wire_length_um,730795
rseq_eco1,bench_cycles_per_cell,2
rseq_eco1,cell_area_um2,10367.4
rseq_eco1,cell_power_mw,22.5655
rseq_eco1,core_area_um2,45891.9
rseq_eco1,die_area_um2,47777.5
rseq_eco1,excepted_endpoints,194
rseq_eco1,exceptions,33
rseq_eco1,hold_slack_ns,0.006139
rseq_eco1,max_delays_ns,0.7
rseq_eco1,period_ns,0.8
rseq_eco1,power_mw,101.067
rseq_eco1,setup_slack_ns,0.032485
rseq_eco1,synth_cells,46654
rseq_eco1,timed_endpoints,102850
rseq_eco1,wire_length_um,754224
rseq_wide,bench_cycles_per_cell,2
rseq_wide,cell_area_um2,10194.3
rseq_wide,cell_power_mw,22.8359
rseq_wide,core_area_um2,45877.7
rseq_wide,die_area_um2,47762.8
rseq_wide,excepted_endpoints,190
rseq_wide,exceptions,33
rseq_wide,hold_slack_ns,0.011959
rseq_wide,max_delays_ns,0.7
rseq_wide,period_ns,0.8
rseq_wide,power_mw,101.332
rseq_wide,setup_slack_ns,0.0303
rseq_wide,synth_cells,46710
rseq_wide,timed_endpoints,102562
rseq_wide,wire_length_um,811378
rseq_wide_eco1,bench_cycles_per_cell,2
rseq_wide_eco1,cell_area_um2,10313.5
rseq_wide_eco1,cell_power_mw,23.2411
rseq_wide_eco1,core_area_um2,45877.7
rseq_wide_eco1,die_area_um2,47762.8
rseq_wide_eco1,excepted_endpoints,190
rseq_wide_eco1,exceptions,33
rseq_wide_eco1,hold_slack_ns,0.009733
rseq_wide_eco1,max_delays_ns,0.7
rseq_wide_eco1,period_ns,0.8
rseq_wide_eco1,power_mw,101.905
rseq_wide_eco1,setup_slack_ns,0.030335
rseq_wide_eco1,synth_cells,46654
rseq_wide_eco1,timed_endpoints,102850
rseq_wide_eco1,wire_length_um,836001
