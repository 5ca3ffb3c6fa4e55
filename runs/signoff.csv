name,figure,value
dmsr_tile,bench_latency_cycles,64
dmsr_tile,bench_pixel_cycles,45
dmsr_tile,bench_stream_end_ns,148250
dmsr_tile,bench_stream_start_ns,573
dmsr_tile,cell_area_um2,4780.52
dmsr_tile,core_area_um2,17109.7
dmsr_tile,die_area_um2,18289.2
dmsr_tile,excepted_endpoints,0
dmsr_tile,exceptions,2
dmsr_tile,hold_slack_ns,0.006687
dmsr_tile,period_ns,1
dmsr_tile,power_mw,40.3589
dmsr_tile,setup_slack_ns,0.052648
dmsr_tile,synth_cells,33294
dmsr_tile,timed_endpoints,23076
dmsr_tile,wire_length_um,187590
dmsr_top,bench_latency_cycles,71
dmsr_top,bench_pixel_cycles,53
dmsr_top,bench_stream_end_ns,165497
dmsr_top,bench_stream_start_ns,17798
dmsr_top,cell_area_um2,4972.93
dmsr_top,core_area_um2,184684
dmsr_top,die_area_um2,185766
dmsr_top,excepted_endpoints,16349
dmsr_top,exceptions,16
dmsr_top,hold_slack_ns,0.007761
dmsr_top,max_delays_ns,11
dmsr_top,period_ns,1
dmsr_top,power_mw,332.201
dmsr_top,setup_slack_ns,0.0126
dmsr_top,synth_cells,19214
dmsr_top,timed_endpoints,46136
dmsr_top,wire_length_um,446689
