name,figure,value
sapodilla_aqm,bench_bursts_cycles_per_verdict,2.218
sapodilla_aqm,bench_busy_queue_latency_cycles,6
sapodilla_aqm,bench_counter_read_latency_cycles,82
sapodilla_aqm,bench_cycles_per_verdict,2
sapodilla_aqm,bench_hit_latency_cycles,6
sapodilla_aqm,bench_workload_events_per_miss,9.13
sapodilla_aqm,cell_area_um2,9473.43
sapodilla_aqm,core_area_um2,29823
sapodilla_aqm,die_area_um2,31323.8
sapodilla_aqm,excepted_endpoints,1784
sapodilla_aqm,exceptions,36
sapodilla_aqm,hold_slack_ns,0.002812
sapodilla_aqm,max_delays_ns,11.176
sapodilla_aqm,period_ns,1.176
sapodilla_aqm,power_mw,52.0669
sapodilla_aqm,setup_slack_ns,0.006353
sapodilla_aqm,synth_cells,51323
sapodilla_aqm,timed_endpoints,60397
sapodilla_aqm,wire_length_um,441774
