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
eru_bin937,bench_checks_apb_reset,152032
eru_bin937,bench_checks_core_reset,438361
eru_bin937,bench_checks_late_ack,49712
eru_bin937,bench_checks_normal,107564
eru_bin937,bench_checks_races,95183
eru_bin937,bench_checks_random,153537
eru_bin937,bench_checks_registers,188281
eru_bin937,bench_checks_retry,70892
eru_bin937,bench_checks_secded,266426
eru_bin937,bench_checks_stall,45705
eru_bin937,bench_checks_sweeper,399573
eru_bin937,bench_checks_workload,220945
eru_bin937,bench_core_ready_max_cycles,315
eru_bin937,bench_core_ready_min_cycles,306
eru_bin937,bench_cycles,26782
eru_bin937,bench_enqueue_sustained_per_cycle,0.259
eru_bin937,bench_flush_descriptors_per_cycle,1
eru_bin937,bench_intake_events_per_cycle,1
eru_bin937,bench_intake_timeouts,12
eru_bin937,bench_latency_completion_teardown_cycles,18
eru_bin937,bench_latency_connect_idle_cycles,8
eru_bin937,bench_latency_reconnect_error_cycles,8
eru_bin937,bench_latency_transmit_acknowledge_cycles,18
eru_bin937,bench_latency_transmit_connected_cycles,15
eru_bin937,bench_quiesce_ready_low_edges,6
eru_bin937,bench_quiesce_unanswered_cycles,937
eru_bin937,bench_storm512_descriptors_per_cycle,0.452
eru_bin937,bench_storm512_end_ns,23978
eru_bin937,bench_storm512_start_ns,22598
eru_bin937,bench_storm64_end_ns,16777
eru_bin937,bench_storm64_start_ns,16209
eru_bin937,cell_area_um2,10531.1
eru_bin937,core_area_um2,30733.2
eru_bin937,die_area_um2,30733.2
eru_bin937,excepted_endpoints,502
eru_bin937,exceptions,17
eru_bin937,hold_slack_ns,0.010051
eru_bin937,max_delays_ns,1
eru_bin937,period_ns,1.06667
eru_bin937,power_mw,102.702
eru_bin937,setup_slack_ns,0.177027
eru_bin937,synth_cells,57091
eru_bin937,timed_endpoints,90318
eru_bin937,wire_length_um,680789
eru_eco,bench_core_ready_max_cycles,315
eru_eco,bench_core_ready_min_cycles,306
eru_eco,bench_cycles,26735
eru_eco,bench_enqueue_sustained_per_cycle,0.259
eru_eco,bench_flush_descriptors_per_cycle,1
eru_eco,bench_intake_events_per_cycle,1
eru_eco,bench_intake_timeouts,8
eru_eco,bench_latency_completion_teardown_cycles,18
eru_eco,bench_latency_connect_idle_cycles,8
eru_eco,bench_latency_reconnect_error_cycles,8
eru_eco,bench_latency_transmit_acknowledge_cycles,18
eru_eco,bench_latency_transmit_connected_cycles,15
eru_eco,bench_quiesce_ready_low_edges,6
eru_eco,bench_quiesce_unanswered_cycles,937
eru_eco,bench_storm512_descriptors_per_cycle,0.452
eru_eco,bench_storm512_end_ns,23948
eru_eco,bench_storm512_start_ns,22570
eru_eco,bench_storm64_end_ns,16857
eru_eco,bench_storm64_start_ns,16288
eru_eco,cell_area_um2,10528.4
eru_eco,core_area_um2,30733.2
eru_eco,die_area_um2,30733.2
eru_eco,excepted_endpoints,464
eru_eco,exceptions,17
eru_eco,hold_slack_ns,0.005432
eru_eco,max_delays_ns,1
eru_eco,period_ns,1.06667
eru_eco,power_mw,103.659
eru_eco,setup_slack_ns,0.107085
eru_eco,synth_cells,55076
eru_eco,timed_endpoints,89988
eru_eco,wire_length_um,663410
eru_fast,bench_checks_apb_reset,160895
eru_fast,bench_checks_core_reset,450958
eru_fast,bench_checks_late_ack,50855
eru_fast,bench_checks_normal,107999
eru_fast,bench_checks_races,104126
eru_fast,bench_checks_random,160480
eru_fast,bench_checks_registers,205456
eru_fast,bench_checks_retry,64990
eru_fast,bench_checks_secded,288578
eru_fast,bench_checks_stall,46369
eru_fast,bench_checks_sweeper,419776
eru_fast,bench_checks_workload,222894
eru_fast,bench_core_ready_max_cycles,323
eru_fast,bench_core_ready_min_cycles,312
eru_fast,bench_cycles,27352
eru_fast,bench_enqueue_sustained_per_cycle,0.259
eru_fast,bench_flush_descriptors_per_cycle,1
eru_fast,bench_intake_events_per_cycle,1
eru_fast,bench_intake_timeouts,12
eru_fast,bench_latency_completion_teardown_cycles,18
eru_fast,bench_latency_connect_idle_cycles,8
eru_fast,bench_latency_reconnect_error_cycles,8
eru_fast,bench_latency_transmit_acknowledge_cycles,18
eru_fast,bench_latency_transmit_connected_cycles,15
eru_fast,bench_quiesce_ready_low_edges,6
eru_fast,bench_quiesce_unanswered_cycles,776
eru_fast,bench_storm512_descriptors_per_cycle,0.455
eru_fast,bench_storm512_end_ns,20749
eru_fast,bench_storm512_start_ns,19573
eru_fast,bench_storm64_end_ns,14515
eru_fast,bench_storm64_start_ns,14028
eru_fast,cell_area_um2,10531.1
eru_fast,core_area_um2,30733.2
eru_fast,die_area_um2,30733.2
eru_fast,excepted_endpoints,502
eru_fast,exceptions,17
eru_fast,hold_slack_ns,0.010051
eru_fast,max_delays_ns,1.73
eru_fast,period_ns,0.914286
eru_fast,power_mw,119.743
eru_fast,setup_slack_ns,0.024646
eru_fast,synth_cells,57091
eru_fast,timed_endpoints,90318
eru_fast,wire_length_um,680789
