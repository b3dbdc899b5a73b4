name,figure,value
rseq,bench_cycles_per_cell,2
rseq,cell_area_um2,9931.62
rseq,cell_power_mw,18.6854
rseq,core_area_um2,45389
rseq,die_area_um2,47264.3
rseq,excepted_endpoints,190
rseq,exceptions,33
rseq,hold_slack_ns,0.009533
rseq,max_delays_ns,0.7
rseq,period_ns,0.889
rseq,power_mw,91.6771
rseq,setup_slack_ns,0.04215
rseq,synth_cells,45396
rseq,timed_endpoints,102562
rseq,wire_length_um,731762
