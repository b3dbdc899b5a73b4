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
