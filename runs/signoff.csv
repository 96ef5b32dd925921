name,figure,value
slc_bank,bench_cycles_per_line,1.998
slc_bank,bench_hit_latency_cycles,10
slc_bank,cell_area_um2,5153.49
slc_bank,core_area_um2,61150.2
slc_bank,die_area_um2,62347.3
slc_bank,excepted_endpoints,0
slc_bank,exceptions,2
slc_bank,hold_slack_ns,0.012515
slc_bank,period_ns,0.938
slc_bank,power_mw,126.008
slc_bank,setup_slack_ns,0.033666
slc_bank,synth_cells,27923
slc_bank,timed_endpoints,33834
slc_bank,wire_length_um,678512
slc_top,bench_cycles_per_line,1.998
slc_top,bench_hit_latency_cycles,10
slc_top,cell_area_um2,14224.4
slc_top,core_area_um2,624830
slc_top,die_area_um2,624830
slc_top,excepted_endpoints,4
slc_top,exceptions,6
slc_top,hold_slack_ns,0.012087
slc_top,max_delays_ns,10.938
slc_top,period_ns,0.938
slc_top,power_mw,1028.58
slc_top,setup_slack_ns,0.009398
slc_top,synth_cells,57770
slc_top,timed_endpoints,83536
slc_top,wire_length_um,2.57621e+06
