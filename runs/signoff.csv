name,figure,value
rxl_demux-a,bench_credit_loop_receive_cycles,20
rxl_demux-a,bench_idle_window_cycles,4096
rxl_demux-a,bench_idle_window_end_ns,4503.49
rxl_demux-a,bench_idle_window_start_ns,866.244
rxl_demux-a,bench_light_gbps,288
rxl_demux-a,bench_light_window_cycles,8192
rxl_demux-a,bench_light_window_end_ns,7929.4
rxl_demux-a,bench_light_window_start_ns,654.9
rxl_demux-a,bench_replay_latency_cycles,11
rxl_demux-a,bench_rx_gbps,1151.8
rxl_demux-a,bench_rx_gbps_skew60,1151.8
rxl_demux-a,bench_single_channel_packets_per_cycle,0.076
rxl_demux-a,bench_workload_window_cycles,8192
rxl_demux-a,bench_workload_window_end_ns,7702.07
rxl_demux-a,bench_workload_window_start_ns,427.572
rxl_demux-a,cell_area_um2,5420.2
rxl_demux-a,core_area_um2,19633.5
rxl_demux-a,die_area_um2,19994
rxl_demux-a,excepted_endpoints,16
rxl_demux-a,exceptions,4
rxl_demux-a,hold_slack_ns,0.002434
rxl_demux-a,period_ns,0.8888
rxl_demux-a,power_mw,168.386
rxl_demux-a,setup_slack_ns,0.00529
rxl_demux-a,synth_cells,28492
rxl_demux-a,timed_endpoints,30873
rxl_demux-a,wire_length_um,356769
rxl_demux-b,bench_credit_loop_receive_cycles,20
rxl_demux-b,bench_idle_window_cycles,4096
rxl_demux-b,bench_idle_window_end_ns,4503.49
rxl_demux-b,bench_idle_window_start_ns,866.244
rxl_demux-b,bench_light_gbps,288
rxl_demux-b,bench_light_window_cycles,8192
rxl_demux-b,bench_light_window_end_ns,7929.4
rxl_demux-b,bench_light_window_start_ns,654.9
rxl_demux-b,bench_replay_latency_cycles,11
rxl_demux-b,bench_rx_gbps,1151.8
rxl_demux-b,bench_rx_gbps_skew60,1151.8
rxl_demux-b,bench_single_channel_packets_per_cycle,0.076
rxl_demux-b,bench_workload_window_cycles,8192
rxl_demux-b,bench_workload_window_end_ns,7702.07
rxl_demux-b,bench_workload_window_start_ns,427.572
rxl_demux-b,cell_area_um2,5495.51
rxl_demux-b,core_area_um2,18283.6
rxl_demux-b,die_area_um2,18621.9
rxl_demux-b,excepted_endpoints,16
rxl_demux-b,exceptions,4
rxl_demux-b,hold_slack_ns,0.003665
rxl_demux-b,period_ns,0.8888
rxl_demux-b,power_mw,168.85
rxl_demux-b,setup_slack_ns,0.006516
rxl_demux-b,synth_cells,28492
rxl_demux-b,timed_endpoints,30873
rxl_demux-b,wire_length_um,364798
rxl_sublink,bench_credit_loop_receive_cycles,20
rxl_sublink,bench_idle_window_cycles,4096
rxl_sublink,bench_idle_window_end_ns,4503.49
rxl_sublink,bench_idle_window_start_ns,866.244
rxl_sublink,bench_light_gbps,288
rxl_sublink,bench_light_window_cycles,8192
rxl_sublink,bench_light_window_end_ns,7929.4
rxl_sublink,bench_light_window_start_ns,654.9
rxl_sublink,bench_replay_latency_cycles,11
rxl_sublink,bench_rx_gbps,1151.8
rxl_sublink,bench_rx_gbps_skew60,1151.8
rxl_sublink,bench_single_channel_packets_per_cycle,0.076
rxl_sublink,bench_workload_window_cycles,8192
rxl_sublink,bench_workload_window_end_ns,7702.07
rxl_sublink,bench_workload_window_start_ns,427.572
rxl_sublink,cell_area_um2,2383.09
rxl_sublink,core_area_um2,5652.49
rxl_sublink,die_area_um2,5764.5
rxl_sublink,excepted_endpoints,8
rxl_sublink,exceptions,4
rxl_sublink,hold_slack_ns,0.002997
rxl_sublink,period_ns,0.8888
rxl_sublink,power_mw,48.0726
rxl_sublink,setup_slack_ns,0.006341
rxl_sublink,synth_cells,14991
rxl_sublink,timed_endpoints,13961
rxl_sublink,wire_length_um,101879
rxl_top-a,bench_credit_loop_receive_cycles,20
rxl_top-a,bench_idle_window_cycles,4096
rxl_top-a,bench_idle_window_end_ns,4503.49
rxl_top-a,bench_idle_window_start_ns,866.244
rxl_top-a,bench_light_gbps,288
rxl_top-a,bench_light_window_cycles,8192
rxl_top-a,bench_light_window_end_ns,7929.4
rxl_top-a,bench_light_window_start_ns,654.9
rxl_top-a,bench_replay_latency_cycles,11
rxl_top-a,bench_rx_gbps,1151.8
rxl_top-a,bench_rx_gbps_skew60,1151.8
rxl_top-a,bench_single_channel_packets_per_cycle,0.076
rxl_top-a,bench_workload_window_cycles,8192
rxl_top-a,bench_workload_window_end_ns,7702.07
rxl_top-a,bench_workload_window_start_ns,427.572
rxl_top-a,cell_area_um2,989.895
rxl_top-a,core_area_um2,56147.5
rxl_top-a,die_area_um2,56657.7
rxl_top-a,excepted_endpoints,836
rxl_top-a,exceptions,20
rxl_top-a,hold_slack_ns,0.00859
rxl_top-a,max_delays_ns,10.8888
rxl_top-a,period_ns,0.8888
rxl_top-a,power_mw,364.082
rxl_top-a,setup_slack_ns,0.128503
rxl_top-a,synth_cells,3788
rxl_top-a,timed_endpoints,10022
rxl_top-a,wire_length_um,80977.8
rxl_top-b,bench_credit_loop_receive_cycles,20
rxl_top-b,bench_idle_window_cycles,4096
rxl_top-b,bench_idle_window_end_ns,4503.49
rxl_top-b,bench_idle_window_start_ns,866.244
rxl_top-b,bench_light_gbps,288
rxl_top-b,bench_light_window_cycles,8192
rxl_top-b,bench_light_window_end_ns,7929.4
rxl_top-b,bench_light_window_start_ns,654.9
rxl_top-b,bench_replay_latency_cycles,11
rxl_top-b,bench_rx_gbps,1151.8
rxl_top-b,bench_rx_gbps_skew60,1151.8
rxl_top-b,bench_single_channel_packets_per_cycle,0.076
rxl_top-b,bench_workload_window_cycles,8192
rxl_top-b,bench_workload_window_end_ns,7702.07
rxl_top-b,bench_workload_window_start_ns,427.572
rxl_top-b,cell_area_um2,998.409
rxl_top-b,core_area_um2,53893.5
rxl_top-b,die_area_um2,54391.4
rxl_top-b,excepted_endpoints,836
rxl_top-b,exceptions,20
rxl_top-b,hold_slack_ns,0.007221
rxl_top-b,max_delays_ns,10.8888
rxl_top-b,period_ns,0.8888
rxl_top-b,power_mw,364.738
rxl_top-b,setup_slack_ns,0.071207
rxl_top-b,synth_cells,3788
rxl_top-b,timed_endpoints,10022
rxl_top-b,wire_length_um,79249
rxl_top-ring-a,bench_credit_loop_receive_cycles,20
rxl_top-ring-a,bench_replay_latency_cycles,11
rxl_top-ring-a,bench_rx_gbps,1151.8
rxl_top-ring-a,bench_rx_gbps_skew60,1151.8
rxl_top-ring-a,bench_single_channel_packets_per_cycle,0.076
rxl_top-ring-a,cell_area_um2,1016.4
rxl_top-ring-a,core_area_um2,56147.5
rxl_top-ring-a,die_area_um2,56657.7
rxl_top-ring-a,excepted_endpoints,832
rxl_top-ring-a,exceptions,20
rxl_top-ring-a,hold_slack_ns,0.00897
rxl_top-ring-a,max_delays_ns,10.8888
rxl_top-ring-a,period_ns,0.8888
rxl_top-ring-a,power_mw,367.59
rxl_top-ring-a,setup_slack_ns,0.113609
rxl_top-ring-a,synth_cells,3523
rxl_top-ring-a,timed_endpoints,9890
rxl_top-ring-a,wire_length_um,82473.3
rxl_top-ring-b,bench_credit_loop_receive_cycles,20
rxl_top-ring-b,bench_replay_latency_cycles,11
rxl_top-ring-b,bench_rx_gbps,1151.8
rxl_top-ring-b,bench_rx_gbps_skew60,1151.8
rxl_top-ring-b,bench_single_channel_packets_per_cycle,0.076
rxl_top-ring-b,cell_area_um2,1020.22
rxl_top-ring-b,core_area_um2,53893.5
rxl_top-ring-b,die_area_um2,54391.4
rxl_top-ring-b,excepted_endpoints,832
rxl_top-ring-b,exceptions,20
rxl_top-ring-b,hold_slack_ns,0.008206
rxl_top-ring-b,max_delays_ns,10.8888
rxl_top-ring-b,period_ns,0.8888
rxl_top-ring-b,power_mw,368.104
rxl_top-ring-b,setup_slack_ns,0.12606
rxl_top-ring-b,synth_cells,3523
rxl_top-ring-b,timed_endpoints,9890
rxl_top-ring-b,wire_length_um,80381.9
