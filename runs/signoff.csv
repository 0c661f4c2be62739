name,figure,value
cheju_mc,bench_between_frames_end_ns,39038
cheju_mc,bench_between_frames_start_ns,17612
cheju_mc,bench_busy_end_ns,104245
cheju_mc,bench_busy_start_ns,14198
cheju_mc,bench_clamped_bottom,1143
cheju_mc,bench_clamped_left,642
cheju_mc,bench_clamped_pixels,8816
cheju_mc,bench_clamped_right,552
cheju_mc,bench_clamped_top,977
cheju_mc,bench_conflicts,88
cheju_mc,bench_cycles,17563
cheju_mc,bench_idle_end_ns,158217
cheju_mc,bench_idle_start_ns,129649
cheju_mc,bench_leaves16,95
cheju_mc,bench_leaves4,268
cheju_mc,bench_leaves8,65
cheju_mc,bench_pixels_per_kilocycle,1865
cheju_mc,bench_saturated_vectors,0
cheju_mc,bench_split_quads,33
cheju_mc,cell_area_um2,626953
cheju_mc,core_area_um2,2.38536e+06
cheju_mc,die_area_um2,2.5237e+06
cheju_mc,excepted_endpoints,7254
cheju_mc,exceptions,10
cheju_mc,hold_slack_ns,0.08491
cheju_mc,max_delays_ns,47.142
cheju_mc,period_ns,7.142
cheju_mc,power_mw,70.2771
cheju_mc,setup_slack_ns,0.730306
cheju_mc,synth_cells,23145
cheju_mc,timed_endpoints,31700
cheju_mc,wire_length_um,1.8808e+06
