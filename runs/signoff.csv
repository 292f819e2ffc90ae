name,figure,value
itt,bench_buckets_per_cycle,3
itt,bench_cycles,5101
itt,bench_residual_latency_cycles,7
itt,cell_area_um2,611585
itt,core_area_um2,4.40556e+06
itt,die_area_um2,4.60856e+06
itt,excepted_endpoints,18
itt,exceptions,6
itt,hold_slack_ns,0.084001
itt,max_delays_ns,4.2625
itt,period_ns,8.525
itt,power_mw,112.515
itt,setup_slack_ns,0.63215
itt,synth_cells,28725
itt,timed_endpoints,21856
itt,wire_length_um,3.03581e+06
