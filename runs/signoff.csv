name,figure,value
rseq,bench_cycles_per_cell,2
rseq,cell_area_um2,11366.7
rseq,core_area_um2,48674.2
rseq,die_area_um2,50615.6
rseq,excepted_endpoints,190
rseq,exceptions,30
rseq,hold_slack_ns,0.008774
rseq,max_delays_ns,0.7
rseq,period_ns,0.889
rseq,power_mw,106.137
rseq,setup_slack_ns,0.016087
rseq,synth_cells,63755
rseq,timed_endpoints,67100
rseq,wire_length_um,832772
