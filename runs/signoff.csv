name,figure,value
rxl_demux-a,bench_credit_loop_receive_cycles,20
rxl_demux-a,bench_replay_latency_cycles,11
rxl_demux-a,bench_rx_gbps,1151.8
rxl_demux-a,bench_rx_gbps_skew60,1151.8
rxl_demux-a,bench_single_channel_packets_per_cycle,0.076
rxl_demux-a,cell_area_um2,5433.27
rxl_demux-a,core_area_um2,19633.5
rxl_demux-a,die_area_um2,19994
rxl_demux-a,excepted_endpoints,16
rxl_demux-a,exceptions,4
rxl_demux-a,hold_slack_ns,0.000812
rxl_demux-a,period_ns,0.8888
rxl_demux-a,power_mw,168.649
rxl_demux-a,setup_slack_ns,0.005539
rxl_demux-a,synth_cells,28067
rxl_demux-a,timed_endpoints,30797
rxl_demux-a,wire_length_um,361257
rxl_demux-b,bench_credit_loop_receive_cycles,20
rxl_demux-b,bench_replay_latency_cycles,11
rxl_demux-b,bench_rx_gbps,1151.8
rxl_demux-b,bench_rx_gbps_skew60,1151.8
rxl_demux-b,bench_single_channel_packets_per_cycle,0.076
rxl_demux-b,cell_area_um2,5334.08
rxl_demux-b,core_area_um2,18283.6
rxl_demux-b,die_area_um2,18621.9
rxl_demux-b,excepted_endpoints,16
rxl_demux-b,exceptions,4
rxl_demux-b,hold_slack_ns,0.003028
rxl_demux-b,period_ns,0.8888
rxl_demux-b,power_mw,167.915
rxl_demux-b,setup_slack_ns,0.016459
rxl_demux-b,synth_cells,28067
rxl_demux-b,timed_endpoints,30797
rxl_demux-b,wire_length_um,353312
rxl_sublink,bench_credit_loop_receive_cycles,20
rxl_sublink,bench_replay_latency_cycles,11
rxl_sublink,bench_rx_gbps,1151.8
rxl_sublink,bench_rx_gbps_skew60,1151.8
rxl_sublink,bench_single_channel_packets_per_cycle,0.076
rxl_sublink,cell_area_um2,2319.9
rxl_sublink,core_area_um2,5652.49
rxl_sublink,die_area_um2,5764.5
rxl_sublink,excepted_endpoints,8
rxl_sublink,exceptions,4
rxl_sublink,hold_slack_ns,0.001069
rxl_sublink,period_ns,0.8888
rxl_sublink,power_mw,48.8763
rxl_sublink,setup_slack_ns,0.004719
rxl_sublink,synth_cells,14211
rxl_sublink,timed_endpoints,12514
rxl_sublink,wire_length_um,96161.1
rxl_top-a,bench_credit_loop_receive_cycles,20
rxl_top-a,bench_replay_latency_cycles,11
rxl_top-a,bench_rx_gbps,1151.8
rxl_top-a,bench_rx_gbps_skew60,1151.8
rxl_top-a,bench_single_channel_packets_per_cycle,0.076
rxl_top-a,cell_area_um2,1079.85
rxl_top-a,core_area_um2,56147.5
rxl_top-a,die_area_um2,56657.7
rxl_top-a,excepted_endpoints,828
rxl_top-a,exceptions,20
rxl_top-a,hold_slack_ns,0.005723
rxl_top-a,max_delays_ns,10.8888
rxl_top-a,period_ns,0.8888
rxl_top-a,power_mw,367.908
rxl_top-a,setup_slack_ns,0.133877
rxl_top-a,synth_cells,3502
rxl_top-a,timed_endpoints,9838
rxl_top-a,wire_length_um,79921
rxl_top-b,bench_credit_loop_receive_cycles,20
rxl_top-b,bench_replay_latency_cycles,11
rxl_top-b,bench_rx_gbps,1151.8
rxl_top-b,bench_rx_gbps_skew60,1151.8
rxl_top-b,bench_single_channel_packets_per_cycle,0.076
rxl_top-b,cell_area_um2,989.326
rxl_top-b,core_area_um2,53893.5
rxl_top-b,die_area_um2,54391.4
rxl_top-b,excepted_endpoints,828
rxl_top-b,exceptions,20
rxl_top-b,hold_slack_ns,0.006391
rxl_top-b,max_delays_ns,10.8888
rxl_top-b,period_ns,0.8888
rxl_top-b,power_mw,366.968
rxl_top-b,setup_slack_ns,0.100882
rxl_top-b,synth_cells,3502
rxl_top-b,timed_endpoints,9838
rxl_top-b,wire_length_um,77341.6
rxl_top-eco-a,bench_credit_loop_receive_cycles,20
rxl_top-eco-a,bench_replay_latency_cycles,11
rxl_top-eco-a,bench_rx_gbps,1151.8
rxl_top-eco-a,bench_rx_gbps_skew60,1151.8
rxl_top-eco-a,bench_single_channel_packets_per_cycle,0.076
rxl_top-eco-a,cell_area_um2,1079.94
rxl_top-eco-a,core_area_um2,56147.5
rxl_top-eco-a,die_area_um2,56657.7
rxl_top-eco-a,excepted_endpoints,832
rxl_top-eco-a,exceptions,20
rxl_top-eco-a,hold_slack_ns,0.005723
rxl_top-eco-a,max_delays_ns,10.8888
rxl_top-eco-a,period_ns,0.8888
rxl_top-eco-a,power_mw,367.908
rxl_top-eco-a,setup_slack_ns,0.133592
rxl_top-eco-a,synth_cells,3389
rxl_top-eco-a,timed_endpoints,9854
rxl_top-eco-a,wire_length_um,80007.1
rxl_top-eco-b,bench_credit_loop_receive_cycles,20
rxl_top-eco-b,bench_replay_latency_cycles,11
rxl_top-eco-b,bench_rx_gbps,1151.8
rxl_top-eco-b,bench_rx_gbps_skew60,1151.8
rxl_top-eco-b,bench_single_channel_packets_per_cycle,0.076
rxl_top-eco-b,cell_area_um2,989.413
rxl_top-eco-b,core_area_um2,53893.5
rxl_top-eco-b,die_area_um2,54391.4
rxl_top-eco-b,excepted_endpoints,832
rxl_top-eco-b,exceptions,20
rxl_top-eco-b,hold_slack_ns,0.00639
rxl_top-eco-b,max_delays_ns,10.8888
rxl_top-eco-b,period_ns,0.8888
rxl_top-eco-b,power_mw,366.968
rxl_top-eco-b,setup_slack_ns,0.100844
rxl_top-eco-b,synth_cells,3389
rxl_top-eco-b,timed_endpoints,9854
rxl_top-eco-b,wire_length_um,77402.5
rxl_top-grid-a,bench_credit_loop_receive_cycles,20
rxl_top-grid-a,bench_replay_latency_cycles,11
rxl_top-grid-a,bench_rx_gbps,1151.8
rxl_top-grid-a,bench_rx_gbps_skew60,1151.8
rxl_top-grid-a,bench_single_channel_packets_per_cycle,0.076
rxl_top-grid-a,cell_area_um2,1079.94
rxl_top-grid-a,core_area_um2,56147.5
rxl_top-grid-a,die_area_um2,56657.7
rxl_top-grid-a,excepted_endpoints,832
rxl_top-grid-a,exceptions,20
rxl_top-grid-a,hold_slack_ns,0.005723
rxl_top-grid-a,max_delays_ns,10.8888
rxl_top-grid-a,period_ns,0.8888
rxl_top-grid-a,power_mw,367.908
rxl_top-grid-a,setup_slack_ns,0.133572
rxl_top-grid-a,synth_cells,3389
rxl_top-grid-a,timed_endpoints,9854
rxl_top-grid-a,wire_length_um,80007.3
rxl_top-grid-b,bench_credit_loop_receive_cycles,20
rxl_top-grid-b,bench_replay_latency_cycles,11
rxl_top-grid-b,bench_rx_gbps,1151.8
rxl_top-grid-b,bench_rx_gbps_skew60,1151.8
rxl_top-grid-b,bench_single_channel_packets_per_cycle,0.076
rxl_top-grid-b,cell_area_um2,989.413
rxl_top-grid-b,core_area_um2,53893.5
rxl_top-grid-b,die_area_um2,54391.4
rxl_top-grid-b,excepted_endpoints,832
rxl_top-grid-b,exceptions,20
rxl_top-grid-b,hold_slack_ns,0.00639
rxl_top-grid-b,max_delays_ns,10.8888
rxl_top-grid-b,period_ns,0.8888
rxl_top-grid-b,power_mw,366.968
rxl_top-grid-b,setup_slack_ns,0.100844
rxl_top-grid-b,synth_cells,3389
rxl_top-grid-b,timed_endpoints,9854
rxl_top-grid-b,wire_length_um,77402.4
