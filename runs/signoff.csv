name,figure,value
voq_slice,bench_egress_gbps,512
voq_slice,bench_idle_latency_cycles,13
voq_slice,cell_area_um2,6328.9
voq_slice,core_area_um2,23090.2
voq_slice,die_area_um2,32560
voq_slice,excepted_endpoints,62
voq_slice,exceptions,8
voq_slice,hold_slack_ns,0.002144
voq_slice,max_delays_ns,1
voq_slice,period_ns,1
voq_slice,power_mw,65.2536
voq_slice,setup_slack_ns,0.038471
voq_slice,synth_cells,30035
voq_slice,timed_endpoints,40596
voq_slice,wire_length_um,383105
