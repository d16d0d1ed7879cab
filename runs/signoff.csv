name,figure,value
a2a_port,bench_ready_latency_cycles,12.91
a2a_port,bench_rx_gbps,496.1
a2a_port,bench_tx_gbps,495.4
a2a_port,bench_window_end_ns,4976
a2a_port,bench_window_start_ns,976
a2a_port,cell_area_um2,5141.24
a2a_port,core_area_um2,8384.08
a2a_port,die_area_um2,8594.97
a2a_port,excepted_endpoints,702
a2a_port,exceptions,28
a2a_port,hold_slack_ns,0.003274
a2a_port,max_delays_ns,0.56
a2a_port,period_ns,0.943
a2a_port,power_mw,15.8214
a2a_port,setup_slack_ns,0.007624
a2a_port,synth_cells,22830
a2a_port,timed_endpoints,33234
a2a_port,wire_length_um,144930
