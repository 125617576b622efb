name,figure,value
larvikite_sre,bench_idle_status_reads_with_lane_running,0
larvikite_sre,bench_lane0_egress_flits_per_cycle,0.4263
larvikite_sre,bench_lane0_unmatched_egress_flits_per_cycle,0.5009
larvikite_sre,bench_lane3_open_segments,8
larvikite_sre,bench_lane_pairs_per_cycle,1.998
larvikite_sre,bench_merge_width,2
larvikite_sre,bench_neighbor_stall_cycles,0
larvikite_sre,bench_sop_blocked_cycles,0
larvikite_sre,bench_stop_after_reset_cycles,95
larvikite_sre,bench_tail_gap_max_cycles,3
larvikite_sre,bench_window_end_ns,12467.8
larvikite_sre,bench_window_start_ns,1799.78
larvikite_sre,cell_area_um2,17667
larvikite_sre,core_area_um2,227277
larvikite_sre,die_area_um2,478586
larvikite_sre,excepted_endpoints,464
larvikite_sre,exceptions,26
larvikite_sre,hold_slack_ns,0.011648
larvikite_sre,max_delays_ns,65.8389
larvikite_sre,merge_rate_share,0.999
larvikite_sre,period_ns,0.889
larvikite_sre,power_mw,404.788
larvikite_sre,setup_slack_ns,0.010336
larvikite_sre,synth_cells,55843
larvikite_sre,timed_endpoints,113324
larvikite_sre,wire_length_um,3.79887e+06
sre_lane,bench_idle_status_reads_with_lane_running,0
sre_lane,bench_lane0_egress_flits_per_cycle,0.4263
sre_lane,bench_lane0_unmatched_egress_flits_per_cycle,0.5009
sre_lane,bench_lane3_open_segments,8
sre_lane,bench_lane_pairs_per_cycle,1.998
sre_lane,bench_merge_width,2
sre_lane,bench_neighbor_stall_cycles,0
sre_lane,bench_sop_blocked_cycles,0
sre_lane,bench_stop_after_reset_cycles,95
sre_lane,bench_tail_gap_max_cycles,3
sre_lane,bench_window_end_ns,12467.8
sre_lane,bench_window_start_ns,1799.78
sre_lane,cell_area_um2,6360.69
sre_lane,core_area_um2,27487.6
sre_lane,die_area_um2,27614.3
sre_lane,excepted_endpoints,0
sre_lane,exceptions,4
sre_lane,hold_slack_ns,0.011738
sre_lane,period_ns,0.889
sre_lane,power_mw,44.1995
sre_lane,setup_slack_ns,0.034888
sre_lane,synth_cells,30789
sre_lane,timed_endpoints,37122
sre_lane,wire_length_um,414081
