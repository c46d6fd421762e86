name,figure,value
frer,bench_bounded_wait_longest_cycles_own_long_frame,194
frer,bench_bounded_wait_longest_cycles_page_waste,235
frer,bench_dropped_frames,0
frer,bench_dropped_frames_express_wait,0
frer,bench_dropped_frames_long_wait,0
frer,bench_dropped_frames_own_long_frame,0
frer,bench_dropped_frames_page_waste,0
frer,bench_frames_held_peak_express_wait_port0,12
frer,bench_frames_held_peak_own_long_frame_port0,13
frer,bench_frames_held_peak_page_waste_port0,10
frer,bench_missed_alignment_express_wait,0
frer,bench_missed_alignment_own_long_frame,0
frer,bench_missed_alignment_page_waste,0
frer,bench_offered_load_pct,100
frer,bench_out_busy_pct,49.69
frer,bench_peak_pages_express_wait_port0,41
frer,bench_peak_pages_express_wait_port1,52
frer,bench_peak_pages_express_wait_port2,56
frer,bench_peak_pages_express_wait_port3,55
frer,bench_peak_pages_own_long_frame_port0,48
frer,bench_peak_pages_own_long_frame_port1,37
frer,bench_peak_pages_own_long_frame_port2,40
frer,bench_peak_pages_own_long_frame_port3,48
frer,bench_peak_pages_page_waste_port0,54
frer,bench_peak_pages_page_waste_port1,25
frer,bench_peak_pages_page_waste_port2,27
frer,bench_peak_pages_page_waste_port3,48
frer,bench_peak_pages_port0,44
frer,bench_peak_pages_port1,45
frer,bench_peak_pages_port2,45
frer,bench_peak_pages_port3,50
frer,bench_pressure_misses_express_wait,0
frer,bench_pressure_misses_own_long_frame,0
frer,bench_pressure_misses_page_waste,0
frer,bench_rcvy_interval_cycles,4
frer,bench_rx_drops_express_wait,0
frer,bench_rx_drops_own_long_frame,0
frer,bench_rx_drops_page_waste,0
frer,bench_setup_slack_cycles_express_wait,88
frer,bench_setup_slack_cycles_own_long_frame,13
frer,bench_setup_slack_cycles_page_waste,118
frer,bench_wait_longest_cycles_express_wait,619
frer,bench_wait_longest_cycles_own_long_frame,334
frer,bench_wait_longest_cycles_page_waste,235
frer,bench_wait_shortest_cycles_express_wait,604
frer,bench_wait_shortest_cycles_own_long_frame,330
frer,bench_wait_shortest_cycles_page_waste,231
frer,cell_area_um2,857912
frer,core_area_um2,7.26173e+06
frer,die_area_um2,7.65174e+06
frer,excepted_endpoints,3010
frer,exceptions,23
frer,hold_slack_ns,0.127047
frer,max_delays_ns,39.2
frer,period_ns,12.8
frer,power_mw,161.022
frer,setup_slack_ns,1.07564
frer,synth_cells,55236
frer,timed_endpoints,59811
frer,wire_length_um,4.5162e+06
