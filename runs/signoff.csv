name,figure,value
d2d_chan,bench_goodput_permille,1000
d2d_chan,bench_nak_replay_cycles,11
d2d_chan,bench_rx_latency_cycles,4
d2d_chan,bench_tx_latency_cycles,6
d2d_chan,cell_area_um2,8528.18
d2d_chan,core_area_um2,17898.9
d2d_chan,die_area_um2,18483.9
d2d_chan,excepted_endpoints,734
d2d_chan,exceptions,10
d2d_chan,hold_slack_ns,0.004095
d2d_chan,max_delays_ns,10.8888
d2d_chan,period_ns,0.8888
d2d_chan,power_mw,71.0915
d2d_chan,setup_slack_ns,0.018953
d2d_chan,synth_cells,56263
d2d_chan,timed_endpoints,41872
d2d_chan,wire_length_um,383894
d2d_chan_b,bench_goodput_permille,1000
d2d_chan_b,bench_nak_replay_cycles,11
d2d_chan_b,bench_rx_latency_cycles,4
d2d_chan_b,bench_tx_latency_cycles,6
d2d_chan_b,cell_area_um2,8543.27
d2d_chan_b,core_area_um2,17898.9
d2d_chan_b,die_area_um2,18483.9
d2d_chan_b,excepted_endpoints,738
d2d_chan_b,exceptions,10
d2d_chan_b,hold_slack_ns,0.004408
d2d_chan_b,max_delays_ns,10.8888
d2d_chan_b,period_ns,0.8888
d2d_chan_b,power_mw,71.0944
d2d_chan_b,setup_slack_ns,0.016373
d2d_chan_b,synth_cells,56461
d2d_chan_b,timed_endpoints,41884
d2d_chan_b,wire_length_um,383514
d2d_top,bench_goodput_permille,1000
d2d_top,bench_nak_replay_cycles,11
d2d_top,bench_rx_latency_cycles,4
d2d_top,bench_tx_latency_cycles,6
d2d_top,cell_area_um2,3744.48
d2d_top,core_area_um2,141350
d2d_top,die_area_um2,142588
d2d_top,excepted_endpoints,98
d2d_top,exceptions,8
d2d_top,hold_slack_ns,0.003913
d2d_top,max_delays_ns,10.8888
d2d_top,period_ns,0.8888
d2d_top,power_mw,437.94
d2d_top,setup_slack_ns,0.015549
d2d_top,synth_cells,11488
d2d_top,timed_endpoints,24581
d2d_top,wire_length_um,268756
d2d_top_b,bench_goodput_permille,1000
d2d_top_b,bench_nak_replay_cycles,11
d2d_top_b,bench_rx_latency_cycles,4
d2d_top_b,bench_tx_latency_cycles,6
d2d_top_b,cell_area_um2,3744.48
d2d_top_b,core_area_um2,141350
d2d_top_b,die_area_um2,142588
d2d_top_b,excepted_endpoints,98
d2d_top_b,exceptions,8
d2d_top_b,hold_slack_ns,0.003913
d2d_top_b,max_delays_ns,10.8888
d2d_top_b,period_ns,0.8888
d2d_top_b,power_mw,437.956
d2d_top_b,setup_slack_ns,0.009487
d2d_top_b,synth_cells,11488
d2d_top_b,timed_endpoints,24581
d2d_top_b,wire_length_um,268756
