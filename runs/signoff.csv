name,figure,value
a2a_port,bench_held_resends,32
a2a_port,bench_held_resends_acked,12
a2a_port,bench_pairs_tx_gbps,495.9
a2a_port,bench_random_tx_gbps,496
a2a_port,bench_ready_latency_cycles,13.85
a2a_port,bench_rotation_tx_gbps,496
a2a_port,bench_rx_gbps,495.9
a2a_port,bench_tx_gbps,495.7
a2a_port,bench_window_end_ns,5332
a2a_port,bench_window_start_ns,1332
a2a_port,cell_area_um2,4930.87
a2a_port,core_area_um2,8038.01
a2a_port,die_area_um2,8244.82
a2a_port,excepted_endpoints,738
a2a_port,exceptions,32
a2a_port,hold_slack_ns,0.003471
a2a_port,max_delays_ns,0.56
a2a_port,period_ns,0.943
a2a_port,power_mw,14.9399
a2a_port,setup_slack_ns,0.00583
a2a_port,synth_cells,22931
a2a_port,timed_endpoints,33374
a2a_port,wire_length_um,146074
osuna_a2a,bench_held_resends,32
osuna_a2a,bench_held_resends_acked,12
osuna_a2a,bench_pairs_tx_gbps,495.9
osuna_a2a,bench_random_tx_gbps,496
osuna_a2a,bench_ready_latency_cycles,13.85
osuna_a2a,bench_rotation_tx_gbps,496
osuna_a2a,bench_rx_gbps,495.9
osuna_a2a,bench_tx_gbps,495.7
osuna_a2a,bench_window_end_ns,5332
osuna_a2a,bench_window_start_ns,1332
osuna_a2a,cell_area_um2,14684.6
osuna_a2a,core_area_um2,163456
osuna_a2a,die_area_um2,166018
osuna_a2a,excepted_endpoints,28
osuna_a2a,exceptions,10
osuna_a2a,hold_slack_ns,0.003292
osuna_a2a,max_delays_ns,0.56
osuna_a2a,period_ns,0.943
osuna_a2a,power_mw,189.639
osuna_a2a,setup_slack_ns,0.050214
osuna_a2a,synth_cells,53412
osuna_a2a,timed_endpoints,109235
osuna_a2a,wire_length_um,1.34435e+06
osuna_a2a_eco1,bench_ready_latency_cycles,13.85
osuna_a2a_eco1,bench_rx_gbps,495.9
osuna_a2a_eco1,bench_tx_gbps,495.3
osuna_a2a_eco1,bench_window_end_ns,5332
osuna_a2a_eco1,bench_window_start_ns,1332
osuna_a2a_eco1,cell_area_um2,14278.8
osuna_a2a_eco1,core_area_um2,163456
osuna_a2a_eco1,die_area_um2,166018
osuna_a2a_eco1,excepted_endpoints,28
osuna_a2a_eco1,exceptions,10
osuna_a2a_eco1,hold_slack_ns,0.002751
osuna_a2a_eco1,max_delays_ns,0.56
osuna_a2a_eco1,period_ns,0.943
osuna_a2a_eco1,power_mw,195.406
osuna_a2a_eco1,setup_slack_ns,0.012821
osuna_a2a_eco1,synth_cells,51240
osuna_a2a_eco1,timed_endpoints,104691
osuna_a2a_eco1,wire_length_um,1.34894e+06
