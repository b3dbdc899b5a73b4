name,figure,value
rseq,bench_cycles_per_cell,2
rseq,cell_area_um2,11330.5
rseq,core_area_um2,48567.7
rseq,die_area_um2,50507
rseq,excepted_endpoints,368
rseq,exceptions,30
rseq,hold_slack_ns,0.002589
rseq,max_delays_ns,0.7
rseq,period_ns,0.889
rseq,power_mw,106.077
rseq,setup_slack_ns,0.027054
rseq,synth_cells,61950
rseq,timed_endpoints,67102
rseq,wire_length_um,821827
