name,figure,value
rseq,bench_cycles_per_cell,2
rseq,cell_area_um2,11558.5
rseq,core_area_um2,48701.4
rseq,die_area_um2,50643.2
rseq,excepted_endpoints,190
rseq,exceptions,33
rseq,hold_slack_ns,0.010687
rseq,max_delays_ns,0.7
rseq,period_ns,0.889
rseq,power_mw,105.608
rseq,setup_slack_ns,0.030906
rseq,synth_cells,64638
rseq,timed_endpoints,100921
rseq,wire_length_um,819355
