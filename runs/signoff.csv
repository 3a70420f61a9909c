name,figure,value
eru,bench_core_ready_max_cycles,315
eru,bench_core_ready_min_cycles,306
eru,bench_cycles,23377
eru,bench_enqueue_sustained_per_cycle,0.259
eru,bench_flush_descriptors_per_cycle,1
eru,bench_intake_events_per_cycle,1
eru,bench_intake_timeouts,8
eru,bench_latency_completion_teardown_cycles,18
eru,bench_latency_connect_idle_cycles,8
eru,bench_latency_reconnect_error_cycles,8
eru,bench_latency_transmit_acknowledge_cycles,18
eru,bench_latency_transmit_connected_cycles,15
eru,bench_storm512_descriptors_per_cycle,0.452
eru,bench_storm512_end_ns,23822
eru,bench_storm512_start_ns,22442
eru,bench_storm64_end_ns,16676
eru,bench_storm64_start_ns,16109
eru,cell_area_um2,10491.7
eru,core_area_um2,30733.2
eru,die_area_um2,30733.2
eru,excepted_endpoints,444
eru,exceptions,17
eru,hold_slack_ns,0.005569
eru,max_delays_ns,1
eru,period_ns,1.06667
eru,power_mw,103.103
eru,setup_slack_ns,0.114491
eru,synth_cells,55990
eru,timed_endpoints,89874
eru,wire_length_um,658122
