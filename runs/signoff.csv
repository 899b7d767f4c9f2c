name,figure,value
alp_port,bench_commands_per_cycle,1
alp_port,bench_completion_wait_cycles,12
alp_port,bench_cycles,12233
alp_port,bench_fab_write_bytes_per_cycle,32
alp_port,bench_hit_latency_cycles,6
alp_port,bench_read_wait_cycles,238
alp_port,bench_rx_flit_bytes_per_cycle,32
alp_port,bench_rx_mixed_flit_bytes_per_cycle,32
alp_port,bench_rx_payload_bytes_per_cycle,28.45
alp_port,bench_same_page_latency_cycles,13
alp_port,bench_same_page_span_cycles,16
alp_port,bench_tracker_entries,44
alp_port,bench_tx_flit_bytes_per_cycle,32
alp_port,bench_tx_payload_bytes_per_cycle,30.13
alp_port,cell_area_um2,17497.1
alp_port,core_area_um2,63469.4
alp_port,die_area_um2,65801.8
alp_port,die_aspect,2.00119
alp_port,excepted_endpoints,48450
alp_port,exceptions,9
alp_port,hold_slack_ns,0.000633
alp_port,max_delays_ns,11.111
alp_port,period_ns,1.111
alp_port,power_mw,137.33
alp_port,setup_slack_ns,0.00061
alp_port,synth_cells,98947
alp_port,timed_endpoints,122087
alp_port,wire_length_um,1.50813e+06
alp_port_eco,bench_commands_per_cycle,1
alp_port_eco,bench_completion_wait_cycles,12
alp_port_eco,bench_cycles,12233
alp_port_eco,bench_fab_write_bytes_per_cycle,32
alp_port_eco,bench_hit_latency_cycles,6
alp_port_eco,bench_read_wait_cycles,238
alp_port_eco,bench_rx_flit_bytes_per_cycle,32
alp_port_eco,bench_rx_mixed_flit_bytes_per_cycle,32
alp_port_eco,bench_rx_payload_bytes_per_cycle,28.45
alp_port_eco,bench_same_page_latency_cycles,13
alp_port_eco,bench_same_page_span_cycles,16
alp_port_eco,bench_tracker_entries,44
alp_port_eco,bench_tx_flit_bytes_per_cycle,32
alp_port_eco,bench_tx_payload_bytes_per_cycle,30.13
alp_port_eco,cell_area_um2,17497.1
alp_port_eco,core_area_um2,63469.4
alp_port_eco,die_area_um2,65801.8
alp_port_eco,die_aspect,2.00119
alp_port_eco,excepted_endpoints,48450
alp_port_eco,exceptions,9
alp_port_eco,hold_slack_ns,0.000422
alp_port_eco,max_delays_ns,11.0667
alp_port_eco,period_ns,1.0667
alp_port_eco,power_mw,140.839
alp_port_eco,setup_slack_ns,0.001873
alp_port_eco,synth_cells,98947
alp_port_eco,timed_endpoints,122087
alp_port_eco,touched_pct,1.40592
alp_port_eco,wire_length_um,1.50813e+06
