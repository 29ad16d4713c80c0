name,figure,value
dm_cluster,bench_cycles,3315
dm_cluster,bench_rx_amplitudes_per_lane_cycle,1
dm_cluster,bench_tx_amplitudes_per_lane_cycle,1
dm_cluster,cell_area_um2,6764.76
dm_cluster,core_area_um2,175329
dm_cluster,die_area_um2,175329
dm_cluster,excepted_endpoints,594
dm_cluster,exceptions,10
dm_cluster,hold_slack_ns,0.005689
dm_cluster,max_delays_ns,1.176
dm_cluster,period_ns,1.176
dm_cluster,power_mw,301.503
dm_cluster,setup_slack_ns,0.060027
dm_cluster,synth_cells,26853
dm_cluster,timed_endpoints,67616
dm_cluster,top_power_1p2_mw,29.6215
dm_cluster,top_power_mw,29.6215
dm_cluster,wire_length_um,602073
dm_cluster_eco1,bench_cycles,3315
dm_cluster_eco1,bench_rx_amplitudes_per_lane_cycle,1
dm_cluster_eco1,bench_tx_amplitudes_per_lane_cycle,1
dm_cluster_eco1,cell_area_um2,6764.76
dm_cluster_eco1,core_area_um2,175329
dm_cluster_eco1,die_area_um2,175329
dm_cluster_eco1,excepted_endpoints,594
dm_cluster_eco1,exceptions,10
dm_cluster_eco1,hold_slack_ns,0.005689
dm_cluster_eco1,max_delays_ns,1.176
dm_cluster_eco1,period_ns,1.176
dm_cluster_eco1,power_mw,301.513
dm_cluster_eco1,setup_slack_ns,0.060027
dm_cluster_eco1,synth_cells,26853
dm_cluster_eco1,timed_endpoints,67616
dm_cluster_eco1,top_power_1p2_mw,29.6215
dm_cluster_eco1,top_power_mw,29.6215
dm_cluster_eco1,wire_length_um,602073
dm_cluster_eco2,bench_cycles,3315
dm_cluster_eco2,bench_rx_amplitudes_per_lane_cycle,1
dm_cluster_eco2,bench_tx_amplitudes_per_lane_cycle,1
dm_cluster_eco2,cell_area_um2,6764.76
dm_cluster_eco2,core_area_um2,175329
dm_cluster_eco2,die_area_um2,175329
dm_cluster_eco2,excepted_endpoints,594
dm_cluster_eco2,exceptions,10
dm_cluster_eco2,hold_slack_ns,0.005689
dm_cluster_eco2,max_delays_ns,1.176
dm_cluster_eco2,period_ns,1.176
dm_cluster_eco2,power_mw,301.513
dm_cluster_eco2,setup_slack_ns,0.060027
dm_cluster_eco2,synth_cells,26853
dm_cluster_eco2,timed_endpoints,67616
dm_cluster_eco2,top_power_1p2_mw,29.6215
dm_cluster_eco2,top_power_mw,29.6215
dm_cluster_eco2,wire_length_um,602073
dm_cluster_eco3,bench_cycles,3315
dm_cluster_eco3,bench_rx_amplitudes_per_lane_cycle,1
dm_cluster_eco3,bench_tx_amplitudes_per_lane_cycle,1
dm_cluster_eco3,cell_area_um2,6766.83
dm_cluster_eco3,core_area_um2,175329
dm_cluster_eco3,die_area_um2,175329
dm_cluster_eco3,excepted_endpoints,594
dm_cluster_eco3,exceptions,10
dm_cluster_eco3,hold_slack_ns,0.005696
dm_cluster_eco3,logic_cells_changed,16
dm_cluster_eco3,max_delays_ns,1.176
dm_cluster_eco3,period_ns,1.176
dm_cluster_eco3,power_mw,301.514
dm_cluster_eco3,setup_slack_ns,0.057451
dm_cluster_eco3,synth_cells,26162
dm_cluster_eco3,timed_endpoints,67616
dm_cluster_eco3,top_power_1p2_mw,29.6221
dm_cluster_eco3,top_power_mw,29.6221
dm_cluster_eco3,wire_length_um,602757
dm_cluster_eco4,bench_cycles,3315
dm_cluster_eco4,bench_rx_amplitudes_per_lane_cycle,1
dm_cluster_eco4,bench_tx_amplitudes_per_lane_cycle,1
dm_cluster_eco4,cell_area_um2,6766.83
dm_cluster_eco4,core_area_um2,175329
dm_cluster_eco4,die_area_um2,175329
dm_cluster_eco4,excepted_endpoints,600
dm_cluster_eco4,exceptions,10
dm_cluster_eco4,hold_slack_ns,0.005696
dm_cluster_eco4,logic_cells_changed,0
dm_cluster_eco4,max_delays_ns,1.176
dm_cluster_eco4,period_ns,1.176
dm_cluster_eco4,power_mw,301.514
dm_cluster_eco4,setup_slack_ns,0.057451
dm_cluster_eco4,synth_cells,26162
dm_cluster_eco4,timed_endpoints,67616
dm_cluster_eco4,top_power_1p2_mw,29.6222
dm_cluster_eco4,top_power_mw,29.6222
dm_cluster_eco4,wire_length_um,602810
dm_tile,bench_cycles,2141
dm_tile,bench_rx_amplitudes_per_lane_cycle,1
dm_tile,bench_tx_amplitudes_per_lane_cycle,1
dm_tile,cell_area_um2,9018.33
dm_tile,core_area_um2,15627.5
dm_tile,die_area_um2,15898.7
dm_tile,excepted_endpoints,0
dm_tile,exceptions,2
dm_tile,hold_slack_ns,0.010382
dm_tile,period_ns,1.176
dm_tile,power_mw,33.9852
dm_tile,setup_slack_ns,0.05255
dm_tile,synth_cells,63622
dm_tile,timed_endpoints,38822
dm_tile,wire_length_um,218877
dm_tile_eco1,bench_cycles,2141
dm_tile_eco1,bench_rx_amplitudes_per_lane_cycle,1
dm_tile_eco1,bench_tx_amplitudes_per_lane_cycle,1
dm_tile_eco1,cell_area_um2,9019.36
dm_tile_eco1,core_area_um2,15627.5
dm_tile_eco1,die_area_um2,15898.7
dm_tile_eco1,excepted_endpoints,0
dm_tile_eco1,exceptions,2
dm_tile_eco1,hold_slack_ns,0.010382
dm_tile_eco1,logic_cells_changed,11
dm_tile_eco1,period_ns,1.176
dm_tile_eco1,power_mw,33.9864
dm_tile_eco1,setup_slack_ns,0.05255
dm_tile_eco1,synth_cells,63300
dm_tile_eco1,timed_endpoints,38824
dm_tile_eco1,wire_length_um,218905
dm_tile_eco2,bench_cycles,2141
dm_tile_eco2,bench_rx_amplitudes_per_lane_cycle,1
dm_tile_eco2,bench_tx_amplitudes_per_lane_cycle,1
dm_tile_eco2,cell_area_um2,9019.44
dm_tile_eco2,core_area_um2,15627.5
dm_tile_eco2,die_area_um2,15898.7
dm_tile_eco2,excepted_endpoints,0
dm_tile_eco2,exceptions,2
dm_tile_eco2,hold_slack_ns,0.010382
dm_tile_eco2,logic_cells_changed,1
dm_tile_eco2,period_ns,1.176
dm_tile_eco2,power_mw,33.9864
dm_tile_eco2,setup_slack_ns,0.05255
dm_tile_eco2,synth_cells,63300
dm_tile_eco2,timed_endpoints,38826
dm_tile_eco2,wire_length_um,218908
