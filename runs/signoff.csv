name,figure,value
dmr_node,bench_bank_accesses_per_cycle,6
dmr_node,bench_cycles,4078
dmr_node,bench_link_flits_per_cycle,1
dmr_node,bench_load_latency_cycles,5
dmr_node,bench_local_input_flits_per_cycle,1
dmr_node,bench_loopback_flits_per_cycle,1
dmr_node,bench_processor_wait_cycles,7
dmr_node,bench_receive_flits_per_cycle,1
dmr_node,bench_ring_access_spacing_cycles,60
dmr_node,bench_ring_between_wait_cycles,9
dmr_node,bench_ring_enable_wait_cycles,10
dmr_node,bench_ring_refused_wait_cycles,10
dmr_node,bench_route_latency_cycles,3
dmr_node,bench_window_end_ns,2718
dmr_node,bench_window_start_ns,1718
dmr_node,cell_area_um2,7215.67
dmr_node,core_area_um2,26780.3
dmr_node,die_area_um2,27689
dmr_node,excepted_endpoints,776
dmr_node,exceptions,7
dmr_node,hold_slack_ns,0.004083
dmr_node,max_delays_ns,11
dmr_node,period_ns,1
dmr_node,power_mw,63.0752
dmr_node,setup_slack_ns,0.034498
dmr_node,synth_cells,28763
dmr_node,timed_endpoints,66685
dmr_node,wire_length_um,451654
dmr_node_1100,bench_bank_accesses_per_cycle,6
dmr_node_1100,bench_cycles,4078
dmr_node_1100,bench_link_flits_per_cycle,1
dmr_node_1100,bench_load_latency_cycles,5
dmr_node_1100,bench_local_input_flits_per_cycle,1
dmr_node_1100,bench_loopback_flits_per_cycle,1
dmr_node_1100,bench_processor_wait_cycles,7
dmr_node_1100,bench_receive_flits_per_cycle,1
dmr_node_1100,bench_ring_access_spacing_cycles,60
dmr_node_1100,bench_ring_between_wait_cycles,9
dmr_node_1100,bench_ring_enable_wait_cycles,10
dmr_node_1100,bench_ring_refused_wait_cycles,10
dmr_node_1100,bench_route_latency_cycles,3
dmr_node_1100,bench_window_end_ns,2718
dmr_node_1100,bench_window_start_ns,1718
dmr_node_1100,cell_area_um2,7350.62
dmr_node_1100,core_area_um2,26780.3
dmr_node_1100,die_area_um2,27689
dmr_node_1100,excepted_endpoints,776
dmr_node_1100,exceptions,7
dmr_node_1100,hold_slack_ns,0.004983
dmr_node_1100,max_delays_ns,10.909
dmr_node_1100,period_ns,0.909
dmr_node_1100,power_mw,69.5627
dmr_node_1100,setup_slack_ns,0.031635
dmr_node_1100,synth_cells,28798
dmr_node_1100,timed_endpoints,66685
dmr_node_1100,wire_length_um,466713
dmr_node_compact,bench_bank_accesses_per_cycle,6
dmr_node_compact,bench_cycles,4078
dmr_node_compact,bench_link_flits_per_cycle,1
dmr_node_compact,bench_load_latency_cycles,5
dmr_node_compact,bench_local_input_flits_per_cycle,1
dmr_node_compact,bench_loopback_flits_per_cycle,1
dmr_node_compact,bench_processor_wait_cycles,7
dmr_node_compact,bench_receive_flits_per_cycle,1
dmr_node_compact,bench_ring_access_spacing_cycles,60
dmr_node_compact,bench_ring_between_wait_cycles,9
dmr_node_compact,bench_ring_enable_wait_cycles,10
dmr_node_compact,bench_ring_refused_wait_cycles,10
dmr_node_compact,bench_route_latency_cycles,3
dmr_node_compact,bench_window_end_ns,2718
dmr_node_compact,bench_window_start_ns,1718
dmr_node_compact,cell_area_um2,7246.49
dmr_node_compact,core_area_um2,23935.2
dmr_node_compact,die_area_um2,24787.4
dmr_node_compact,excepted_endpoints,776
dmr_node_compact,exceptions,7
dmr_node_compact,hold_slack_ns,0.004911
dmr_node_compact,max_delays_ns,11
dmr_node_compact,period_ns,1
dmr_node_compact,power_mw,63.4547
dmr_node_compact,setup_slack_ns,0.034904
dmr_node_compact,synth_cells,28763
dmr_node_compact,timed_endpoints,66685
dmr_node_compact,wire_length_um,457521
