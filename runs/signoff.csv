name,figure,value
itt,bench_buckets_per_cycle,3
itt,bench_cycles,5101
itt,bench_residual_latency_cycles,7
itt,cell_area_um2,630023
itt,core_area_um2,4.40556e+06
itt,die_area_um2,4.60856e+06
itt,excepted_endpoints,18
itt,exceptions,6
itt,hold_slack_ns,0.07785
itt,max_delays_ns,4.2625
itt,period_ns,8.525
itt,power_mw,102.117
itt,setup_slack_ns,0.873283
itt,synth_cells,28490
itt,timed_endpoints,21530
itt,wire_length_um,3.0383e+06
itt-c,bench_buckets_per_cycle,3
itt-c,bench_cycles,5101
itt-c,bench_residual_latency_cycles,7
itt-c,cell_area_um2,624776
itt-c,core_area_um2,3.10862e+06
itt-c,die_area_um2,3.86282e+06
itt-c,excepted_endpoints,18
itt-c,exceptions,6
itt-c,hold_slack_ns,0.074045
itt-c,max_delays_ns,4.2625
itt-c,period_ns,8.525
itt-c,power_mw,103.233
itt-c,setup_slack_ns,0.690349
itt-c,synth_cells,28677
itt-c,timed_endpoints,21584
itt-c,wire_length_um,3.03992e+06
itt-eco1,bench_buckets_per_cycle,3
itt-eco1,bench_cycles,5101
itt-eco1,bench_residual_latency_cycles,7
itt-eco1,cell_area_um2,632623
itt-eco1,core_area_um2,4.40556e+06
itt-eco1,die_area_um2,4.60856e+06
itt-eco1,excepted_endpoints,18
itt-eco1,exceptions,6
itt-eco1,hold_slack_ns,0.077457
itt-eco1,max_delays_ns,4.2625
itt-eco1,period_ns,8.525
itt-eco1,power_mw,102.335
itt-eco1,setup_slack_ns,0.701143
itt-eco1,synth_cells,28789
itt-eco1,timed_endpoints,21566
itt-eco1,wire_length_um,3.067e+06
itt-eco2,bench_buckets_per_cycle,3
itt-eco2,bench_cycles,5101
itt-eco2,bench_residual_latency_cycles,7
itt-eco2,cell_area_um2,633356
itt-eco2,core_area_um2,4.40556e+06
itt-eco2,die_area_um2,4.60856e+06
itt-eco2,excepted_endpoints,18
itt-eco2,exceptions,6
itt-eco2,hold_slack_ns,0.076476
itt-eco2,max_delays_ns,4.2625
itt-eco2,period_ns,8.525
itt-eco2,power_mw,102.377
itt-eco2,setup_slack_ns,0.701149
itt-eco2,synth_cells,28743
itt-eco2,timed_endpoints,21584
itt-eco2,wire_length_um,3.07864e+06
itt-eco3,bench_buckets_per_cycle,3
itt-eco3,bench_cycles,5101
itt-eco3,bench_residual_latency_cycles,7
itt-eco3,cell_area_um2,633356
itt-eco3,core_area_um2,4.40556e+06
itt-eco3,die_area_um2,4.60856e+06
itt-eco3,excepted_endpoints,18
itt-eco3,exceptions,6
itt-eco3,hold_slack_ns,0.075816
itt-eco3,max_delays_ns,4.2625
itt-eco3,period_ns,8.525
itt-eco3,power_mw,102.378
itt-eco3,setup_slack_ns,0.701148
itt-eco3,synth_cells,28677
itt-eco3,timed_endpoints,21584
itt-eco3,wire_length_um,3.07939e+06
itt-eco4,bench_buckets_per_cycle,3
itt-eco4,bench_cycles,5101
itt-eco4,bench_residual_latency_cycles,7
itt-eco4,cell_area_um2,633356
itt-eco4,core_area_um2,4.40556e+06
itt-eco4,die_area_um2,4.60856e+06
itt-eco4,excepted_endpoints,18
itt-eco4,exceptions,6
itt-eco4,hold_slack_ns,0.078391
itt-eco4,max_delays_ns,4.2625
itt-eco4,period_ns,8.525
itt-eco4,power_mw,102.387
itt-eco4,setup_slack_ns,0.701148
itt-eco4,synth_cells,28735
itt-eco4,timed_endpoints,21590
itt-eco4,wire_length_um,3.08189e+06
itt-f,bench_buckets_per_cycle,3
itt-f,bench_cycles,5101
itt-f,bench_residual_latency_cycles,7
itt-f,cell_area_um2,631179
itt-f,core_area_um2,3.10862e+06
itt-f,die_area_um2,3.86282e+06
itt-f,excepted_endpoints,18
itt-f,exceptions,6
itt-f,hold_slack_ns,0.095796
itt-f,max_delays_ns,3.5715
itt-f,period_ns,7.143
itt-f,power_mw,123.092
itt-f,setup_slack_ns,0.466123
itt-f,synth_cells,29073
itt-f,timed_endpoints,21728
itt-f,wire_length_um,3.00484e+06
itt-t,bench_buckets_per_cycle,3
itt-t,bench_cycles,5101
itt-t,bench_residual_latency_cycles,7
itt-t,cell_area_um2,621984
itt-t,core_area_um2,4.44351e+06
itt-t,die_area_um2,6.87055e+06
itt-t,excepted_endpoints,82
itt-t,exceptions,8
itt-t,hold_slack_ns,0.094558
itt-t,max_delays_ns,4.2625
itt-t,multicycles,3
itt-t,period_ns,8.525
itt-t,power_mw,103.001
itt-t,setup_slack_ns,0.785451
itt-t,synth_cells,28562
itt-t,timed_endpoints,20964
itt-t,wire_length_um,3.03516e+06
itt-v,bench_buckets_per_cycle,3
itt-v,bench_cycles,5101
itt-v,bench_residual_latency_cycles,7
itt-v,cell_area_um2,636495
itt-v,core_area_um2,4.01316e+06
itt-v,die_area_um2,4.60649e+06
itt-v,excepted_endpoints,18
itt-v,exceptions,6
itt-v,hold_slack_ns,0.085382
itt-v,max_delays_ns,4.2625
itt-v,period_ns,8.525
itt-v,power_mw,104.127
itt-v,setup_slack_ns,0.837643
itt-v,synth_cells,28640
itt-v,timed_endpoints,21590
itt-v,wire_length_um,3.60302e+06
