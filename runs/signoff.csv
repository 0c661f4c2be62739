name,figure,value
cheju_mc,bench_between_frames_end_ns,34266
cheju_mc,bench_between_frames_start_ns,16266
cheju_mc,bench_busy_end_ns,87852
cheju_mc,bench_busy_start_ns,12204
cheju_mc,bench_clamped_bottom,1186
cheju_mc,bench_clamped_left,540
cheju_mc,bench_clamped_pixels,8816
cheju_mc,bench_clamped_right,712
cheju_mc,bench_clamped_top,841
cheju_mc,bench_conflicts,88
cheju_mc,bench_cycles,17563
cheju_mc,bench_idle_end_ns,133194
cheju_mc,bench_idle_start_ns,109194
cheju_mc,bench_leaves16,95
cheju_mc,bench_leaves4,268
cheju_mc,bench_leaves8,65
cheju_mc,bench_mbist_access_end_ns,108723
cheju_mc,bench_mbist_access_start_ns,16563
cheju_mc,bench_mbist_end_ns,108753
cheju_mc,bench_mbist_start_ns,16491
cheju_mc,bench_pixels_per_kilocycle,1865
cheju_mc,bench_saturated_vectors,0
cheju_mc,bench_split_quads,33
cheju_mc,cell_area_um2,704499
cheju_mc,core_area_um2,2.38536e+06
cheju_mc,die_area_um2,2.5237e+06
cheju_mc,excepted_endpoints,7710
cheju_mc,exceptions,10
cheju_mc,hold_slack_ns,0.128371
cheju_mc,max_delays_ns,46
cheju_mc,period_ns,6
cheju_mc,power_mw,86.5271
cheju_mc,setup_slack_ns,0.111754
cheju_mc,synth_cells,25378
cheju_mc,timed_endpoints,35803
cheju_mc,wire_length_um,2.19808e+06
cheju_mc_140,bench_between_frames_end_ns,39038
cheju_mc_140,bench_between_frames_start_ns,17612
cheju_mc_140,bench_busy_end_ns,104245
cheju_mc_140,bench_busy_start_ns,14198
cheju_mc_140,bench_clamped_bottom,1143
cheju_mc_140,bench_clamped_left,642
cheju_mc_140,bench_clamped_pixels,8816
cheju_mc_140,bench_clamped_right,552
cheju_mc_140,bench_clamped_top,977
cheju_mc_140,bench_conflicts,88
cheju_mc_140,bench_cycles,17563
cheju_mc_140,bench_idle_end_ns,158217
cheju_mc_140,bench_idle_start_ns,129649
cheju_mc_140,bench_leaves16,95
cheju_mc_140,bench_leaves4,268
cheju_mc_140,bench_leaves8,65
cheju_mc_140,bench_mbist_access_end_ns,127560
cheju_mc_140,bench_mbist_access_start_ns,17859
cheju_mc_140,bench_mbist_end_ns,127595
cheju_mc_140,bench_mbist_start_ns,17773
cheju_mc_140,bench_pixels_per_kilocycle,1865
cheju_mc_140,bench_saturated_vectors,0
cheju_mc_140,bench_split_quads,33
cheju_mc_140,cell_area_um2,704499
cheju_mc_140,core_area_um2,2.38536e+06
cheju_mc_140,die_area_um2,2.5237e+06
cheju_mc_140,excepted_endpoints,7710
cheju_mc_140,exceptions,10
cheju_mc_140,hold_slack_ns,0.128371
cheju_mc_140,max_delays_ns,47.142
cheju_mc_140,period_ns,7.142
cheju_mc_140,power_mw,72.7241
cheju_mc_140,setup_slack_ns,1.25375
cheju_mc_140,synth_cells,25378
cheju_mc_140,timed_endpoints,35803
cheju_mc_140,wire_length_um,2.19808e+06
cheju_mc_compact,bench_between_frames_end_ns,39038
cheju_mc_compact,bench_between_frames_start_ns,17612
cheju_mc_compact,bench_busy_end_ns,104245
cheju_mc_compact,bench_busy_start_ns,14198
cheju_mc_compact,bench_clamped_bottom,1143
cheju_mc_compact,bench_clamped_left,642
cheju_mc_compact,bench_clamped_pixels,8816
cheju_mc_compact,bench_clamped_right,552
cheju_mc_compact,bench_clamped_top,977
cheju_mc_compact,bench_conflicts,88
cheju_mc_compact,bench_cycles,17563
cheju_mc_compact,bench_idle_end_ns,158217
cheju_mc_compact,bench_idle_start_ns,129649
cheju_mc_compact,bench_leaves16,95
cheju_mc_compact,bench_leaves4,268
cheju_mc_compact,bench_leaves8,65
cheju_mc_compact,bench_mbist_access_end_ns,127560
cheju_mc_compact,bench_mbist_access_start_ns,17859
cheju_mc_compact,bench_mbist_end_ns,127595
cheju_mc_compact,bench_mbist_start_ns,17773
cheju_mc_compact,bench_pixels_per_kilocycle,1865
cheju_mc_compact,bench_saturated_vectors,0
cheju_mc_compact,bench_split_quads,33
cheju_mc_compact,cell_area_um2,680112
cheju_mc_compact,core_area_um2,2.01546e+06
cheju_mc_compact,die_area_um2,2.14318e+06
cheju_mc_compact,excepted_endpoints,7710
cheju_mc_compact,exceptions,10
cheju_mc_compact,hold_slack_ns,0.080939
cheju_mc_compact,max_delays_ns,47.142
cheju_mc_compact,period_ns,7.142
cheju_mc_compact,power_mw,69.6036
cheju_mc_compact,setup_slack_ns,0.940073
cheju_mc_compact,synth_cells,25299
cheju_mc_compact,timed_endpoints,35803
cheju_mc_compact,wire_length_um,2.08188e+06
