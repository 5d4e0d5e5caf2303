name,figure,value
gva,bench_header_interval_cycles,8
gva,bench_header_latency_cycles,13
gva,bench_lost_frames,0
gva,bench_payload_bytes_per_cycle,8
gva,cell_area_um2,1.60339e+06
gva,core_area_um2,6.44484e+06
gva,die_area_um2,6.5584e+06
gva,excepted_endpoints,19520
gva,exceptions,7
gva,hold_slack_ns,0.097598
gva,max_delays_ns,24
gva,period_ns,8
gva,power_mw,52.8703
gva,setup_slack_ns,0.130438
gva,synth_cells,49730
gva,timed_endpoints,124248
gva,wire_length_um,8.67983e+06
