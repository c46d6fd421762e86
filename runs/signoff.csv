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
frer_eco,bench_bounded_wait_longest_cycles_own_long_frame,194
frer_eco,bench_bounded_wait_longest_cycles_page_waste,235
frer_eco,bench_dropped_frames,0
frer_eco,bench_dropped_frames_episode_most_express_wait_2ports,0
frer_eco,bench_dropped_frames_episode_most_express_wait_3ports,0
frer_eco,bench_dropped_frames_episode_most_express_wait_4ports,0
frer_eco,bench_dropped_frames_episode_most_express_wait_link_drop_2ports,0
frer_eco,bench_dropped_frames_episode_most_express_wait_long_express_2ports,9
frer_eco,bench_dropped_frames_episode_most_express_wait_page_waste_3ports,0
frer_eco,bench_dropped_frames_episode_most_long_frame_express_wait_3ports,0
frer_eco,bench_dropped_frames_episode_most_long_frame_page_waste_3ports,0
frer_eco,bench_dropped_frames_episode_most_own_long_frame_2ports,5
frer_eco,bench_dropped_frames_episode_most_own_long_frame_3ports,28
frer_eco,bench_dropped_frames_episode_most_own_long_frame_4ports,56
frer_eco,bench_dropped_frames_episode_most_own_long_frame_express_wait_4ports,16
frer_eco,bench_dropped_frames_episode_most_page_waste_2ports,0
frer_eco,bench_dropped_frames_episode_most_page_waste_3ports,2
frer_eco,bench_dropped_frames_episode_most_page_waste_4ports,2
frer_eco,bench_dropped_frames_episode_most_page_waste_express_wait_3ports,0
frer_eco,bench_dropped_frames_episode_most_page_waste_long_frame_express_wait_3ports,0
frer_eco,bench_dropped_frames_episode_most_page_waste_own_long_frame_3ports,2
frer_eco,bench_dropped_frames_express_wait,0
frer_eco,bench_dropped_frames_express_wait_2ports_port0,0
frer_eco,bench_dropped_frames_express_wait_2ports_port1,0
frer_eco,bench_dropped_frames_express_wait_2ports_port2,0
frer_eco,bench_dropped_frames_express_wait_2ports_port3,0
frer_eco,bench_dropped_frames_express_wait_3ports_port0,0
frer_eco,bench_dropped_frames_express_wait_3ports_port1,0
frer_eco,bench_dropped_frames_express_wait_3ports_port2,0
frer_eco,bench_dropped_frames_express_wait_3ports_port3,0
frer_eco,bench_dropped_frames_express_wait_4ports_port0,0
frer_eco,bench_dropped_frames_express_wait_4ports_port1,0
frer_eco,bench_dropped_frames_express_wait_4ports_port2,0
frer_eco,bench_dropped_frames_express_wait_4ports_port3,0
frer_eco,bench_dropped_frames_express_wait_link_drop_2ports_port0,0
frer_eco,bench_dropped_frames_express_wait_link_drop_2ports_port1,0
frer_eco,bench_dropped_frames_express_wait_link_drop_2ports_port2,0
frer_eco,bench_dropped_frames_express_wait_link_drop_2ports_port3,0
frer_eco,bench_dropped_frames_express_wait_long_express_2ports_port0,5
frer_eco,bench_dropped_frames_express_wait_long_express_2ports_port1,4
frer_eco,bench_dropped_frames_express_wait_long_express_2ports_port2,0
frer_eco,bench_dropped_frames_express_wait_long_express_2ports_port3,0
frer_eco,bench_dropped_frames_express_wait_page_waste_3ports_port0,0
frer_eco,bench_dropped_frames_express_wait_page_waste_3ports_port1,0
frer_eco,bench_dropped_frames_express_wait_page_waste_3ports_port2,0
frer_eco,bench_dropped_frames_express_wait_page_waste_3ports_port3,0
frer_eco,bench_dropped_frames_held_express_wait_2ports,0
frer_eco,bench_dropped_frames_held_express_wait_3ports,0
frer_eco,bench_dropped_frames_held_express_wait_4ports,0
frer_eco,bench_dropped_frames_held_express_wait_link_drop_2ports,0
frer_eco,bench_dropped_frames_held_express_wait_long_express_2ports,0
frer_eco,bench_dropped_frames_held_express_wait_page_waste_3ports,0
frer_eco,bench_dropped_frames_held_long_frame_express_wait_3ports,0
frer_eco,bench_dropped_frames_held_long_frame_page_waste_3ports,0
frer_eco,bench_dropped_frames_held_own_long_frame_2ports,0
frer_eco,bench_dropped_frames_held_own_long_frame_3ports,0
frer_eco,bench_dropped_frames_held_own_long_frame_4ports,0
frer_eco,bench_dropped_frames_held_own_long_frame_express_wait_4ports,0
frer_eco,bench_dropped_frames_held_page_waste_2ports,0
frer_eco,bench_dropped_frames_held_page_waste_3ports,0
frer_eco,bench_dropped_frames_held_page_waste_4ports,0
frer_eco,bench_dropped_frames_held_page_waste_express_wait_3ports,0
frer_eco,bench_dropped_frames_held_page_waste_long_frame_express_wait_3ports,0
frer_eco,bench_dropped_frames_held_page_waste_own_long_frame_3ports,0
frer_eco,bench_dropped_frames_long_frame_express_wait_3ports_port0,0
frer_eco,bench_dropped_frames_long_frame_express_wait_3ports_port1,0
frer_eco,bench_dropped_frames_long_frame_express_wait_3ports_port2,0
frer_eco,bench_dropped_frames_long_frame_express_wait_3ports_port3,0
frer_eco,bench_dropped_frames_long_frame_page_waste_3ports_port0,0
frer_eco,bench_dropped_frames_long_frame_page_waste_3ports_port1,0
frer_eco,bench_dropped_frames_long_frame_page_waste_3ports_port2,0
frer_eco,bench_dropped_frames_long_frame_page_waste_3ports_port3,0
frer_eco,bench_dropped_frames_long_wait,0
frer_eco,bench_dropped_frames_own_long_frame,0
frer_eco,bench_dropped_frames_own_long_frame_2ports_port0,4
frer_eco,bench_dropped_frames_own_long_frame_2ports_port1,0
frer_eco,bench_dropped_frames_own_long_frame_2ports_port2,6
frer_eco,bench_dropped_frames_own_long_frame_2ports_port3,0
frer_eco,bench_dropped_frames_own_long_frame_3ports_port0,9
frer_eco,bench_dropped_frames_own_long_frame_3ports_port1,0
frer_eco,bench_dropped_frames_own_long_frame_3ports_port2,9
frer_eco,bench_dropped_frames_own_long_frame_3ports_port3,10
frer_eco,bench_dropped_frames_own_long_frame_4ports_port0,14
frer_eco,bench_dropped_frames_own_long_frame_4ports_port1,14
frer_eco,bench_dropped_frames_own_long_frame_4ports_port2,15
frer_eco,bench_dropped_frames_own_long_frame_4ports_port3,13
frer_eco,bench_dropped_frames_own_long_frame_express_wait_4ports_port0,4
frer_eco,bench_dropped_frames_own_long_frame_express_wait_4ports_port1,4
frer_eco,bench_dropped_frames_own_long_frame_express_wait_4ports_port2,2
frer_eco,bench_dropped_frames_own_long_frame_express_wait_4ports_port3,6
frer_eco,bench_dropped_frames_page_waste,0
frer_eco,bench_dropped_frames_page_waste_2ports_port0,0
frer_eco,bench_dropped_frames_page_waste_2ports_port1,0
frer_eco,bench_dropped_frames_page_waste_2ports_port2,0
frer_eco,bench_dropped_frames_page_waste_2ports_port3,0
frer_eco,bench_dropped_frames_page_waste_3ports_port0,2
frer_eco,bench_dropped_frames_page_waste_3ports_port1,0
frer_eco,bench_dropped_frames_page_waste_3ports_port2,0
frer_eco,bench_dropped_frames_page_waste_3ports_port3,0
frer_eco,bench_dropped_frames_page_waste_4ports_port0,2
frer_eco,bench_dropped_frames_page_waste_4ports_port1,0
frer_eco,bench_dropped_frames_page_waste_4ports_port2,1
frer_eco,bench_dropped_frames_page_waste_4ports_port3,0
frer_eco,bench_dropped_frames_page_waste_express_wait_3ports_port0,0
frer_eco,bench_dropped_frames_page_waste_express_wait_3ports_port1,0
frer_eco,bench_dropped_frames_page_waste_express_wait_3ports_port2,0
frer_eco,bench_dropped_frames_page_waste_express_wait_3ports_port3,0
frer_eco,bench_dropped_frames_page_waste_long_frame_express_wait_3ports_port0,0
frer_eco,bench_dropped_frames_page_waste_long_frame_express_wait_3ports_port1,0
frer_eco,bench_dropped_frames_page_waste_long_frame_express_wait_3ports_port2,0
frer_eco,bench_dropped_frames_page_waste_long_frame_express_wait_3ports_port3,0
frer_eco,bench_dropped_frames_page_waste_own_long_frame_3ports_port0,0
frer_eco,bench_dropped_frames_page_waste_own_long_frame_3ports_port1,0
frer_eco,bench_dropped_frames_page_waste_own_long_frame_3ports_port2,0
frer_eco,bench_dropped_frames_page_waste_own_long_frame_3ports_port3,4
frer_eco,bench_frames_held_peak_express_wait_2ports_port0,14
frer_eco,bench_frames_held_peak_express_wait_2ports_port1,13
frer_eco,bench_frames_held_peak_express_wait_2ports_port2,3
frer_eco,bench_frames_held_peak_express_wait_2ports_port3,3
frer_eco,bench_frames_held_peak_express_wait_3ports_port0,15
frer_eco,bench_frames_held_peak_express_wait_3ports_port1,16
frer_eco,bench_frames_held_peak_express_wait_3ports_port2,15
frer_eco,bench_frames_held_peak_express_wait_3ports_port3,3
frer_eco,bench_frames_held_peak_express_wait_4ports_port0,16
frer_eco,bench_frames_held_peak_express_wait_4ports_port1,16
frer_eco,bench_frames_held_peak_express_wait_4ports_port2,15
frer_eco,bench_frames_held_peak_express_wait_4ports_port3,15
frer_eco,bench_frames_held_peak_express_wait_link_drop_2ports_port0,9
frer_eco,bench_frames_held_peak_express_wait_link_drop_2ports_port1,12
frer_eco,bench_frames_held_peak_express_wait_link_drop_2ports_port2,3
frer_eco,bench_frames_held_peak_express_wait_link_drop_2ports_port3,3
frer_eco,bench_frames_held_peak_express_wait_long_express_2ports_port0,17
frer_eco,bench_frames_held_peak_express_wait_long_express_2ports_port1,17
frer_eco,bench_frames_held_peak_express_wait_long_express_2ports_port2,3
frer_eco,bench_frames_held_peak_express_wait_long_express_2ports_port3,3
frer_eco,bench_frames_held_peak_express_wait_page_waste_3ports_port0,15
frer_eco,bench_frames_held_peak_express_wait_page_waste_3ports_port1,13
frer_eco,bench_frames_held_peak_express_wait_page_waste_3ports_port2,12
frer_eco,bench_frames_held_peak_express_wait_page_waste_3ports_port3,3
frer_eco,bench_frames_held_peak_express_wait_port0,12
frer_eco,bench_frames_held_peak_long_frame_express_wait_3ports_port0,14
frer_eco,bench_frames_held_peak_long_frame_express_wait_3ports_port1,2
frer_eco,bench_frames_held_peak_long_frame_express_wait_3ports_port2,17
frer_eco,bench_frames_held_peak_long_frame_express_wait_3ports_port3,14
frer_eco,bench_frames_held_peak_long_frame_page_waste_3ports_port0,14
frer_eco,bench_frames_held_peak_long_frame_page_waste_3ports_port1,2
frer_eco,bench_frames_held_peak_long_frame_page_waste_3ports_port2,16
frer_eco,bench_frames_held_peak_long_frame_page_waste_3ports_port3,16
frer_eco,bench_frames_held_peak_own_long_frame_2ports_port0,17
frer_eco,bench_frames_held_peak_own_long_frame_2ports_port1,2
frer_eco,bench_frames_held_peak_own_long_frame_2ports_port2,17
frer_eco,bench_frames_held_peak_own_long_frame_2ports_port3,3
frer_eco,bench_frames_held_peak_own_long_frame_3ports_port0,17
frer_eco,bench_frames_held_peak_own_long_frame_3ports_port1,2
frer_eco,bench_frames_held_peak_own_long_frame_3ports_port2,17
frer_eco,bench_frames_held_peak_own_long_frame_3ports_port3,17
frer_eco,bench_frames_held_peak_own_long_frame_4ports_port0,17
frer_eco,bench_frames_held_peak_own_long_frame_4ports_port1,17
frer_eco,bench_frames_held_peak_own_long_frame_4ports_port2,17
frer_eco,bench_frames_held_peak_own_long_frame_4ports_port3,17
frer_eco,bench_frames_held_peak_own_long_frame_express_wait_4ports_port0,17
frer_eco,bench_frames_held_peak_own_long_frame_express_wait_4ports_port1,17
frer_eco,bench_frames_held_peak_own_long_frame_express_wait_4ports_port2,17
frer_eco,bench_frames_held_peak_own_long_frame_express_wait_4ports_port3,17
frer_eco,bench_frames_held_peak_own_long_frame_port0,13
frer_eco,bench_frames_held_peak_page_waste_2ports_port0,13
frer_eco,bench_frames_held_peak_page_waste_2ports_port1,2
frer_eco,bench_frames_held_peak_page_waste_2ports_port2,13
frer_eco,bench_frames_held_peak_page_waste_2ports_port3,3
frer_eco,bench_frames_held_peak_page_waste_3ports_port0,13
frer_eco,bench_frames_held_peak_page_waste_3ports_port1,2
frer_eco,bench_frames_held_peak_page_waste_3ports_port2,14
frer_eco,bench_frames_held_peak_page_waste_3ports_port3,14
frer_eco,bench_frames_held_peak_page_waste_4ports_port0,13
frer_eco,bench_frames_held_peak_page_waste_4ports_port1,14
frer_eco,bench_frames_held_peak_page_waste_4ports_port2,14
frer_eco,bench_frames_held_peak_page_waste_4ports_port3,14
frer_eco,bench_frames_held_peak_page_waste_express_wait_3ports_port0,13
frer_eco,bench_frames_held_peak_page_waste_express_wait_3ports_port1,2
frer_eco,bench_frames_held_peak_page_waste_express_wait_3ports_port2,13
frer_eco,bench_frames_held_peak_page_waste_express_wait_3ports_port3,14
frer_eco,bench_frames_held_peak_page_waste_long_frame_express_wait_3ports_port0,14
frer_eco,bench_frames_held_peak_page_waste_long_frame_express_wait_3ports_port1,2
frer_eco,bench_frames_held_peak_page_waste_long_frame_express_wait_3ports_port2,13
frer_eco,bench_frames_held_peak_page_waste_long_frame_express_wait_3ports_port3,13
frer_eco,bench_frames_held_peak_page_waste_own_long_frame_3ports_port0,14
frer_eco,bench_frames_held_peak_page_waste_own_long_frame_3ports_port1,2
frer_eco,bench_frames_held_peak_page_waste_own_long_frame_3ports_port2,14
frer_eco,bench_frames_held_peak_page_waste_own_long_frame_3ports_port3,17
frer_eco,bench_frames_held_peak_page_waste_port0,10
frer_eco,bench_link_drop_frames_held_express_wait_link_drop_2ports,7
frer_eco,bench_loaded_wait_longest_cycles_express_wait_2ports,544
frer_eco,bench_loaded_wait_longest_cycles_express_wait_3ports,165
frer_eco,bench_loaded_wait_longest_cycles_express_wait_4ports,0
frer_eco,bench_loaded_wait_longest_cycles_express_wait_link_drop_2ports,504
frer_eco,bench_loaded_wait_longest_cycles_express_wait_long_express_2ports,480
frer_eco,bench_loaded_wait_longest_cycles_express_wait_page_waste_3ports,107
frer_eco,bench_loaded_wait_longest_cycles_long_frame_express_wait_3ports,33
frer_eco,bench_loaded_wait_longest_cycles_long_frame_page_waste_3ports,30
frer_eco,bench_loaded_wait_longest_cycles_own_long_frame_2ports,321
frer_eco,bench_loaded_wait_longest_cycles_own_long_frame_3ports,142
frer_eco,bench_loaded_wait_longest_cycles_own_long_frame_4ports,0
frer_eco,bench_loaded_wait_longest_cycles_own_long_frame_express_wait_4ports,0
frer_eco,bench_loaded_wait_longest_cycles_page_waste_2ports,337
frer_eco,bench_loaded_wait_longest_cycles_page_waste_3ports,33
frer_eco,bench_loaded_wait_longest_cycles_page_waste_4ports,0
frer_eco,bench_loaded_wait_longest_cycles_page_waste_express_wait_3ports,31
frer_eco,bench_loaded_wait_longest_cycles_page_waste_long_frame_express_wait_3ports,31
frer_eco,bench_loaded_wait_longest_cycles_page_waste_own_long_frame_3ports,32
frer_eco,bench_missed_alignment_express_wait,0
frer_eco,bench_missed_alignment_express_wait_2ports,0
frer_eco,bench_missed_alignment_express_wait_3ports,0
frer_eco,bench_missed_alignment_express_wait_4ports,0
frer_eco,bench_missed_alignment_express_wait_link_drop_2ports,0
frer_eco,bench_missed_alignment_express_wait_long_express_2ports,0
frer_eco,bench_missed_alignment_express_wait_page_waste_3ports,0
frer_eco,bench_missed_alignment_long_frame_express_wait_3ports,0
frer_eco,bench_missed_alignment_long_frame_page_waste_3ports,0
frer_eco,bench_missed_alignment_own_long_frame,0
frer_eco,bench_missed_alignment_own_long_frame_2ports,0
frer_eco,bench_missed_alignment_own_long_frame_3ports,0
frer_eco,bench_missed_alignment_own_long_frame_4ports,0
frer_eco,bench_missed_alignment_own_long_frame_express_wait_4ports,0
frer_eco,bench_missed_alignment_page_waste,0
frer_eco,bench_missed_alignment_page_waste_2ports,0
frer_eco,bench_missed_alignment_page_waste_3ports,0
frer_eco,bench_missed_alignment_page_waste_4ports,0
frer_eco,bench_missed_alignment_page_waste_express_wait_3ports,0
frer_eco,bench_missed_alignment_page_waste_long_frame_express_wait_3ports,0
frer_eco,bench_missed_alignment_page_waste_own_long_frame_3ports,0
frer_eco,bench_offered_load_pct,100
frer_eco,bench_out_busy_pct,49.69
frer_eco,bench_peak_pages_express_wait_2ports_port0,35
frer_eco,bench_peak_pages_express_wait_2ports_port1,41
frer_eco,bench_peak_pages_express_wait_2ports_port2,53
frer_eco,bench_peak_pages_express_wait_2ports_port3,48
frer_eco,bench_peak_pages_express_wait_3ports_port0,34
frer_eco,bench_peak_pages_express_wait_3ports_port1,39
frer_eco,bench_peak_pages_express_wait_3ports_port2,44
frer_eco,bench_peak_pages_express_wait_3ports_port3,51
frer_eco,bench_peak_pages_express_wait_4ports_port0,30
frer_eco,bench_peak_pages_express_wait_4ports_port1,35
frer_eco,bench_peak_pages_express_wait_4ports_port2,41
frer_eco,bench_peak_pages_express_wait_4ports_port3,43
frer_eco,bench_peak_pages_express_wait_link_drop_2ports_port0,35
frer_eco,bench_peak_pages_express_wait_link_drop_2ports_port1,41
frer_eco,bench_peak_pages_express_wait_link_drop_2ports_port2,51
frer_eco,bench_peak_pages_express_wait_link_drop_2ports_port3,52
frer_eco,bench_peak_pages_express_wait_long_express_2ports_port0,50
frer_eco,bench_peak_pages_express_wait_long_express_2ports_port1,54
frer_eco,bench_peak_pages_express_wait_long_express_2ports_port2,59
frer_eco,bench_peak_pages_express_wait_long_express_2ports_port3,54
frer_eco,bench_peak_pages_express_wait_page_waste_3ports_port0,35
frer_eco,bench_peak_pages_express_wait_page_waste_3ports_port1,41
frer_eco,bench_peak_pages_express_wait_page_waste_3ports_port2,54
frer_eco,bench_peak_pages_express_wait_page_waste_3ports_port3,48
frer_eco,bench_peak_pages_express_wait_port0,41
frer_eco,bench_peak_pages_express_wait_port1,52
frer_eco,bench_peak_pages_express_wait_port2,56
frer_eco,bench_peak_pages_express_wait_port3,55
frer_eco,bench_peak_pages_long_frame_express_wait_3ports_port0,31
frer_eco,bench_peak_pages_long_frame_express_wait_3ports_port1,33
frer_eco,bench_peak_pages_long_frame_express_wait_3ports_port2,28
frer_eco,bench_peak_pages_long_frame_express_wait_3ports_port3,42
frer_eco,bench_peak_pages_long_frame_page_waste_3ports_port0,54
frer_eco,bench_peak_pages_long_frame_page_waste_3ports_port1,38
frer_eco,bench_peak_pages_long_frame_page_waste_3ports_port2,31
frer_eco,bench_peak_pages_long_frame_page_waste_3ports_port3,35
frer_eco,bench_peak_pages_own_long_frame_2ports_port0,55
frer_eco,bench_peak_pages_own_long_frame_2ports_port1,47
frer_eco,bench_peak_pages_own_long_frame_2ports_port2,51
frer_eco,bench_peak_pages_own_long_frame_2ports_port3,56
frer_eco,bench_peak_pages_own_long_frame_3ports_port0,58
frer_eco,bench_peak_pages_own_long_frame_3ports_port1,48
frer_eco,bench_peak_pages_own_long_frame_3ports_port2,51
frer_eco,bench_peak_pages_own_long_frame_3ports_port3,54
frer_eco,bench_peak_pages_own_long_frame_4ports_port0,47
frer_eco,bench_peak_pages_own_long_frame_4ports_port1,51
frer_eco,bench_peak_pages_own_long_frame_4ports_port2,55
frer_eco,bench_peak_pages_own_long_frame_4ports_port3,58
frer_eco,bench_peak_pages_own_long_frame_express_wait_4ports_port0,56
frer_eco,bench_peak_pages_own_long_frame_express_wait_4ports_port1,51
frer_eco,bench_peak_pages_own_long_frame_express_wait_4ports_port2,55
frer_eco,bench_peak_pages_own_long_frame_express_wait_4ports_port3,50
frer_eco,bench_peak_pages_own_long_frame_port0,48
frer_eco,bench_peak_pages_own_long_frame_port1,37
frer_eco,bench_peak_pages_own_long_frame_port2,40
frer_eco,bench_peak_pages_own_long_frame_port3,48
frer_eco,bench_peak_pages_page_waste_2ports_port0,60
frer_eco,bench_peak_pages_page_waste_2ports_port1,25
frer_eco,bench_peak_pages_page_waste_2ports_port2,61
frer_eco,bench_peak_pages_page_waste_2ports_port3,48
frer_eco,bench_peak_pages_page_waste_3ports_port0,64
frer_eco,bench_peak_pages_page_waste_3ports_port1,25
frer_eco,bench_peak_pages_page_waste_3ports_port2,54
frer_eco,bench_peak_pages_page_waste_3ports_port3,60
frer_eco,bench_peak_pages_page_waste_4ports_port0,64
frer_eco,bench_peak_pages_page_waste_4ports_port1,60
frer_eco,bench_peak_pages_page_waste_4ports_port2,64
frer_eco,bench_peak_pages_page_waste_4ports_port3,61
frer_eco,bench_peak_pages_page_waste_express_wait_3ports_port0,60
frer_eco,bench_peak_pages_page_waste_express_wait_3ports_port1,41
frer_eco,bench_peak_pages_page_waste_express_wait_3ports_port2,54
frer_eco,bench_peak_pages_page_waste_express_wait_3ports_port3,41
frer_eco,bench_peak_pages_page_waste_long_frame_express_wait_3ports_port0,54
frer_eco,bench_peak_pages_page_waste_long_frame_express_wait_3ports_port1,38
frer_eco,bench_peak_pages_page_waste_long_frame_express_wait_3ports_port2,31
frer_eco,bench_peak_pages_page_waste_long_frame_express_wait_3ports_port3,42
frer_eco,bench_peak_pages_page_waste_own_long_frame_3ports_port0,60
frer_eco,bench_peak_pages_page_waste_own_long_frame_3ports_port1,40
frer_eco,bench_peak_pages_page_waste_own_long_frame_3ports_port2,54
frer_eco,bench_peak_pages_page_waste_own_long_frame_3ports_port3,58
frer_eco,bench_peak_pages_page_waste_port0,54
frer_eco,bench_peak_pages_page_waste_port1,25
frer_eco,bench_peak_pages_page_waste_port2,27
frer_eco,bench_peak_pages_page_waste_port3,48
frer_eco,bench_peak_pages_port0,44
frer_eco,bench_peak_pages_port1,45
frer_eco,bench_peak_pages_port2,45
frer_eco,bench_peak_pages_port3,50
frer_eco,bench_pressure_misses_express_wait,0
frer_eco,bench_pressure_misses_own_long_frame,0
frer_eco,bench_pressure_misses_page_waste,0
frer_eco,bench_rank_tie_first_port,0
frer_eco,bench_rank_tie_frames_held_port0,6
frer_eco,bench_rank_tie_frames_held_port2,6
frer_eco,bench_rcvy_interval_cycles,4
frer_eco,bench_rx_drops_express_wait,0
frer_eco,bench_rx_drops_express_wait_2ports_port0,0
frer_eco,bench_rx_drops_express_wait_2ports_port1,0
frer_eco,bench_rx_drops_express_wait_2ports_port2,0
frer_eco,bench_rx_drops_express_wait_2ports_port3,0
frer_eco,bench_rx_drops_express_wait_3ports_port0,0
frer_eco,bench_rx_drops_express_wait_3ports_port1,0
frer_eco,bench_rx_drops_express_wait_3ports_port2,0
frer_eco,bench_rx_drops_express_wait_3ports_port3,0
frer_eco,bench_rx_drops_express_wait_4ports_port0,0
frer_eco,bench_rx_drops_express_wait_4ports_port1,0
frer_eco,bench_rx_drops_express_wait_4ports_port2,0
frer_eco,bench_rx_drops_express_wait_4ports_port3,0
frer_eco,bench_rx_drops_express_wait_link_drop_2ports_port0,0
frer_eco,bench_rx_drops_express_wait_link_drop_2ports_port1,0
frer_eco,bench_rx_drops_express_wait_link_drop_2ports_port2,0
frer_eco,bench_rx_drops_express_wait_link_drop_2ports_port3,0
frer_eco,bench_rx_drops_express_wait_long_express_2ports_port0,5
frer_eco,bench_rx_drops_express_wait_long_express_2ports_port1,4
frer_eco,bench_rx_drops_express_wait_long_express_2ports_port2,0
frer_eco,bench_rx_drops_express_wait_long_express_2ports_port3,0
frer_eco,bench_rx_drops_express_wait_page_waste_3ports_port0,0
frer_eco,bench_rx_drops_express_wait_page_waste_3ports_port1,0
frer_eco,bench_rx_drops_express_wait_page_waste_3ports_port2,0
frer_eco,bench_rx_drops_express_wait_page_waste_3ports_port3,0
frer_eco,bench_rx_drops_long_frame_express_wait_3ports_port0,0
frer_eco,bench_rx_drops_long_frame_express_wait_3ports_port1,0
frer_eco,bench_rx_drops_long_frame_express_wait_3ports_port2,0
frer_eco,bench_rx_drops_long_frame_express_wait_3ports_port3,0
frer_eco,bench_rx_drops_long_frame_page_waste_3ports_port0,0
frer_eco,bench_rx_drops_long_frame_page_waste_3ports_port1,0
frer_eco,bench_rx_drops_long_frame_page_waste_3ports_port2,0
frer_eco,bench_rx_drops_long_frame_page_waste_3ports_port3,0
frer_eco,bench_rx_drops_own_long_frame,0
frer_eco,bench_rx_drops_own_long_frame_2ports_port0,4
frer_eco,bench_rx_drops_own_long_frame_2ports_port1,0
frer_eco,bench_rx_drops_own_long_frame_2ports_port2,6
frer_eco,bench_rx_drops_own_long_frame_2ports_port3,0
frer_eco,bench_rx_drops_own_long_frame_3ports_port0,9
frer_eco,bench_rx_drops_own_long_frame_3ports_port1,0
frer_eco,bench_rx_drops_own_long_frame_3ports_port2,9
frer_eco,bench_rx_drops_own_long_frame_3ports_port3,10
frer_eco,bench_rx_drops_own_long_frame_4ports_port0,14
frer_eco,bench_rx_drops_own_long_frame_4ports_port1,14
frer_eco,bench_rx_drops_own_long_frame_4ports_port2,15
frer_eco,bench_rx_drops_own_long_frame_4ports_port3,13
frer_eco,bench_rx_drops_own_long_frame_express_wait_4ports_port0,4
frer_eco,bench_rx_drops_own_long_frame_express_wait_4ports_port1,4
frer_eco,bench_rx_drops_own_long_frame_express_wait_4ports_port2,2
frer_eco,bench_rx_drops_own_long_frame_express_wait_4ports_port3,6
frer_eco,bench_rx_drops_page_waste,0
frer_eco,bench_rx_drops_page_waste_2ports_port0,0
frer_eco,bench_rx_drops_page_waste_2ports_port1,0
frer_eco,bench_rx_drops_page_waste_2ports_port2,0
frer_eco,bench_rx_drops_page_waste_2ports_port3,0
frer_eco,bench_rx_drops_page_waste_3ports_port0,2
frer_eco,bench_rx_drops_page_waste_3ports_port1,0
frer_eco,bench_rx_drops_page_waste_3ports_port2,0
frer_eco,bench_rx_drops_page_waste_3ports_port3,0
frer_eco,bench_rx_drops_page_waste_4ports_port0,2
frer_eco,bench_rx_drops_page_waste_4ports_port1,0
frer_eco,bench_rx_drops_page_waste_4ports_port2,1
frer_eco,bench_rx_drops_page_waste_4ports_port3,0
frer_eco,bench_rx_drops_page_waste_express_wait_3ports_port0,0
frer_eco,bench_rx_drops_page_waste_express_wait_3ports_port1,0
frer_eco,bench_rx_drops_page_waste_express_wait_3ports_port2,0
frer_eco,bench_rx_drops_page_waste_express_wait_3ports_port3,0
frer_eco,bench_rx_drops_page_waste_long_frame_express_wait_3ports_port0,0
frer_eco,bench_rx_drops_page_waste_long_frame_express_wait_3ports_port1,0
frer_eco,bench_rx_drops_page_waste_long_frame_express_wait_3ports_port2,0
frer_eco,bench_rx_drops_page_waste_long_frame_express_wait_3ports_port3,0
frer_eco,bench_rx_drops_page_waste_own_long_frame_3ports_port0,0
frer_eco,bench_rx_drops_page_waste_own_long_frame_3ports_port1,0
frer_eco,bench_rx_drops_page_waste_own_long_frame_3ports_port2,0
frer_eco,bench_rx_drops_page_waste_own_long_frame_3ports_port3,4
frer_eco,bench_setup_slack_cycles_express_wait,88
frer_eco,bench_setup_slack_cycles_express_wait_2ports,88
frer_eco,bench_setup_slack_cycles_express_wait_3ports,88
frer_eco,bench_setup_slack_cycles_express_wait_4ports,107
frer_eco,bench_setup_slack_cycles_express_wait_link_drop_2ports,90
frer_eco,bench_setup_slack_cycles_express_wait_long_express_2ports,88
frer_eco,bench_setup_slack_cycles_express_wait_page_waste_3ports,87
frer_eco,bench_setup_slack_cycles_long_frame_express_wait_3ports,89
frer_eco,bench_setup_slack_cycles_long_frame_page_waste_3ports,115
frer_eco,bench_setup_slack_cycles_own_long_frame,13
frer_eco,bench_setup_slack_cycles_own_long_frame_2ports,114
frer_eco,bench_setup_slack_cycles_own_long_frame_3ports,86
frer_eco,bench_setup_slack_cycles_own_long_frame_4ports,105
frer_eco,bench_setup_slack_cycles_own_long_frame_express_wait_4ports,106
frer_eco,bench_setup_slack_cycles_page_waste,118
frer_eco,bench_setup_slack_cycles_page_waste_2ports,144
frer_eco,bench_setup_slack_cycles_page_waste_3ports,114
frer_eco,bench_setup_slack_cycles_page_waste_4ports,135
frer_eco,bench_setup_slack_cycles_page_waste_express_wait_3ports,87
frer_eco,bench_setup_slack_cycles_page_waste_long_frame_express_wait_3ports,88
frer_eco,bench_setup_slack_cycles_page_waste_own_long_frame_3ports,87
frer_eco,bench_wait_longest_cycles_express_wait,619
frer_eco,bench_wait_longest_cycles_express_wait_2ports,636
frer_eco,bench_wait_longest_cycles_express_wait_3ports,805
frer_eco,bench_wait_longest_cycles_express_wait_4ports,670
frer_eco,bench_wait_longest_cycles_express_wait_link_drop_2ports,637
frer_eco,bench_wait_longest_cycles_express_wait_long_express_2ports,855
frer_eco,bench_wait_longest_cycles_express_wait_page_waste_3ports,645
frer_eco,bench_wait_longest_cycles_long_frame_express_wait_3ports,791
frer_eco,bench_wait_longest_cycles_long_frame_page_waste_3ports,766
frer_eco,bench_wait_longest_cycles_own_long_frame,334
frer_eco,bench_wait_longest_cycles_own_long_frame_2ports,945
frer_eco,bench_wait_longest_cycles_own_long_frame_3ports,1337
frer_eco,bench_wait_longest_cycles_own_long_frame_4ports,1580
frer_eco,bench_wait_longest_cycles_own_long_frame_express_wait_4ports,1223
frer_eco,bench_wait_longest_cycles_page_waste,235
frer_eco,bench_wait_longest_cycles_page_waste_2ports,425
frer_eco,bench_wait_longest_cycles_page_waste_3ports,589
frer_eco,bench_wait_longest_cycles_page_waste_4ports,607
frer_eco,bench_wait_longest_cycles_page_waste_express_wait_3ports,727
frer_eco,bench_wait_longest_cycles_page_waste_long_frame_express_wait_3ports,651
frer_eco,bench_wait_longest_cycles_page_waste_own_long_frame_3ports,866
frer_eco,bench_wait_shortest_cycles_express_wait,604
frer_eco,bench_wait_shortest_cycles_own_long_frame,330
frer_eco,bench_wait_shortest_cycles_page_waste,231
frer_eco,cell_area_um2,869491
frer_eco,core_area_um2,7.26173e+06
frer_eco,die_area_um2,7.65174e+06
frer_eco,excepted_endpoints,3010
frer_eco,exceptions,23
frer_eco,hold_slack_ns,0.126265
frer_eco,max_delays_ns,39.2
frer_eco,period_ns,12.8
frer_eco,power_mw,161.537
frer_eco,setup_slack_ns,0.410335
frer_eco,synth_cells,55264
frer_eco,timed_endpoints,60063
frer_eco,wire_length_um,4.63334e+06
