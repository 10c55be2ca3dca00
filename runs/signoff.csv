name,figure,value
pasubio_rx,bench_drain_blocks_per_cycle,1
pasubio_rx,bench_lane_blocks_per_cycle,0.363
pasubio_rx,bench_latency_ns,16.019
pasubio_rx,cell_area_um2,6463.58
pasubio_rx,core_area_um2,16306.6
pasubio_rx,die_area_um2,16957.1
pasubio_rx,excepted_endpoints,624
pasubio_rx,exceptions,16
pasubio_rx,hold_slack_ns,0.014063
pasubio_rx,max_delays_ns,5.63
pasubio_rx,period_ns,0.889
pasubio_rx,power_mw,34.2536
pasubio_rx,setup_slack_ns,0.046293
pasubio_rx,synth_cells,41697
pasubio_rx,timed_endpoints,27760
pasubio_rx,wire_length_um,344218
pasubio_rx_1g25,bench_drain_blocks_per_cycle,1.0152
pasubio_rx_1g25,bench_lane_blocks_per_cycle,0.3267
pasubio_rx_1g25,bench_latency_ns,16.903
pasubio_rx_1g25,cell_area_um2,6536.17
pasubio_rx_1g25,core_area_um2,16306.6
pasubio_rx_1g25,die_area_um2,16957.1
pasubio_rx_1g25,excepted_endpoints,624
pasubio_rx_1g25,exceptions,16
pasubio_rx_1g25,hold_slack_ns,0.012988
pasubio_rx_1g25,max_delays_ns,5.363
pasubio_rx_1g25,period_ns,0.8
pasubio_rx_1g25,power_mw,36.6819
pasubio_rx_1g25,setup_slack_ns,0.043368
pasubio_rx_1g25,synth_cells,42362
pasubio_rx_1g25,timed_endpoints,27760
pasubio_rx_1g25,wire_length_um,341312
