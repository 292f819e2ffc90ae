name,figure,value
itt,bench_buckets_per_cycle,3
itt,bench_cycles,5101
itt,bench_residual_latency_cycles,7
itt,cell_area_um2,623994
itt,core_area_um2,4.40556e+06
itt,die_area_um2,4.60856e+06
itt,excepted_endpoints,18
itt,exceptions,6
itt,hold_slack_ns,0.089718
itt,max_delays_ns,4.2625
itt,period_ns,8.525
itt,power_mw,113.035
itt,setup_slack_ns,1.31151
itt,synth_cells,28725
itt,timed_endpoints,21856
itt,wire_length_um,3.04727e+06
itt-eco1,bench_buckets_per_cycle,3
itt-eco1,bench_cycles,5101
itt-eco1,bench_residual_latency_cycles,7
itt-eco1,cell_area_um2,626599
itt-eco1,core_area_um2,4.40556e+06
itt-eco1,die_area_um2,4.60856e+06
itt-eco1,excepted_endpoints,18
itt-eco1,exceptions,6
itt-eco1,hold_slack_ns,0.090544
itt-eco1,max_delays_ns,4.2625
itt-eco1,period_ns,8.525
itt-eco1,power_mw,113.23
itt-eco1,setup_slack_ns,1.03298
itt-eco1,synth_cells,28870
itt-eco1,timed_endpoints,21892
itt-eco1,wire_length_um,3.07056e+06
itt-eco2,bench_buckets_per_cycle,3
itt-eco2,bench_cycles,5101
itt-eco2,bench_residual_latency_cycles,7
itt-eco2,cell_area_um2,626990
itt-eco2,core_area_um2,4.40556e+06
itt-eco2,die_area_um2,4.60856e+06
itt-eco2,excepted_endpoints,18
itt-eco2,exceptions,6
itt-eco2,hold_slack_ns,0.090183
itt-eco2,max_delays_ns,4.2625
itt-eco2,period_ns,8.525
itt-eco2,power_mw,113.253
itt-eco2,setup_slack_ns,1.03297
itt-eco2,synth_cells,28891
itt-eco2,timed_endpoints,21910
itt-eco2,wire_length_um,3.07409e+06
itt-eco3,bench_buckets_per_cycle,3
itt-eco3,bench_cycles,5101
itt-eco3,bench_residual_latency_cycles,7
itt-eco3,cell_area_um2,626990
itt-eco3,core_area_um2,4.40556e+06
itt-eco3,die_area_um2,4.60856e+06
itt-eco3,excepted_endpoints,18
itt-eco3,exceptions,6
itt-eco3,hold_slack_ns,0.090171
itt-eco3,max_delays_ns,4.2625
itt-eco3,period_ns,8.525
itt-eco3,power_mw,113.254
itt-eco3,setup_slack_ns,1.03297
itt-eco3,synth_cells,28786
itt-eco3,timed_endpoints,21910
itt-eco3,wire_length_um,3.07496e+06
