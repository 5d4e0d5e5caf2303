name,figure,value
gva,bench_header_interval_cycles,8
gva,bench_header_latency_cycles,13
gva,bench_lost_frames,0
gva,bench_payload_bytes_per_cycle,8
gva,cell_area_um2,1.52046e+06
gva,core_area_um2,6.44484e+06
gva,die_area_um2,6.5584e+06
gva,excepted_endpoints,20010
gva,exceptions,8
gva,hold_slack_ns,0.053624
gva,max_delays_ns,62.4
gva,period_ns,8
gva,power_mw,21.8322
gva,setup_slack_ns,0.438049
gva,synth_cells,51118
gva,timed_endpoints,127734
gva,wire_length_um,7.83243e+06
