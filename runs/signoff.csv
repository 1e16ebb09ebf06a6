name,figure,value
voq_slice,bench_egress_gbps,512
voq_slice,bench_idle_latency_cycles,13
voq_slice,cell_area_um2,6246.09
voq_slice,core_area_um2,32057.8
voq_slice,die_area_um2,32560
voq_slice,excepted_endpoints,62
voq_slice,exceptions,8
voq_slice,hold_slack_ns,0.00864
voq_slice,max_delays_ns,1
voq_slice,period_ns,1
voq_slice,power_mw,65.6066
voq_slice,setup_slack_ns,0.064446
voq_slice,synth_cells,30035
voq_slice,timed_endpoints,40596
voq_slice,wire_length_um,388804
voq_slice_eco,bench_egress_gbps,512
voq_slice_eco,bench_idle_latency_cycles,13
voq_slice_eco,bench_parity_egress_gbps,512
voq_slice_eco,cell_area_um2,6324.75
voq_slice_eco,changed_instances,636
voq_slice_eco,core_area_um2,32057.8
voq_slice_eco,die_area_um2,32560
voq_slice_eco,excepted_endpoints,62
voq_slice_eco,exceptions,8
voq_slice_eco,hold_slack_ns,0.00864
voq_slice_eco,max_delays_ns,1
voq_slice_eco,period_ns,1
voq_slice_eco,power_mw,65.7438
voq_slice_eco,setup_slack_ns,0.027203
voq_slice_eco,synth_cells,30758
voq_slice_eco,timed_endpoints,40796
voq_slice_eco,wire_length_um,397604
voq_top,bench_egress_gbps,512
voq_top,bench_idle_latency_cycles,13
voq_top,cell_area_um2,6399.44
voq_top,core_area_um2,181660
voq_top,die_area_um2,323904
voq_top,excepted_endpoints,564
voq_top,exceptions,16
voq_top,hold_slack_ns,0.008959
voq_top,max_delays_ns,16
voq_top,period_ns,1
voq_top,power_mw,545.554
voq_top,setup_slack_ns,0.050247
voq_top,synth_cells,22435
voq_top,timed_endpoints,51534
voq_top,wire_length_um,1.37859e+06
voq_top_eco,bench_egress_gbps,512
voq_top_eco,bench_idle_latency_cycles,13
voq_top_eco,bench_parity_egress_gbps,512
voq_top_eco,cell_area_um2,6399.44
voq_top_eco,core_area_um2,181660
voq_top_eco,die_area_um2,323904
voq_top_eco,excepted_endpoints,564
voq_top_eco,exceptions,16
voq_top_eco,hold_slack_ns,0.008959
voq_top_eco,max_delays_ns,16
voq_top_eco,period_ns,1
voq_top_eco,power_mw,546.652
voq_top_eco,setup_slack_ns,0.050247
voq_top_eco,synth_cells,22435
voq_top_eco,timed_endpoints,51534
voq_top_eco,wire_length_um,1.37859e+06
