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
cheju_mc,bench_pixels_per_kilocycle,1865
cheju_mc,bench_saturated_vectors,0
cheju_mc,bench_split_quads,33
cheju_mc,cell_area_um2,631602
cheju_mc,core_area_um2,2.38536e+06
cheju_mc,die_area_um2,2.5237e+06
cheju_mc,excepted_endpoints,7254
cheju_mc,exceptions,10
cheju_mc,hold_slack_ns,0.122574
cheju_mc,max_delays_ns,46
cheju_mc,period_ns,6
cheju_mc,power_mw,85.3799
cheju_mc,setup_slack_ns,0.208373
cheju_mc,synth_cells,23269
cheju_mc,timed_endpoints,31700
cheju_mc,wire_length_um,2.01334e+06
cheju_mc_eco,bench_between_frames_end_ns,34266
cheju_mc_eco,bench_between_frames_start_ns,16266
cheju_mc_eco,bench_busy_end_ns,87852
cheju_mc_eco,bench_busy_start_ns,12204
cheju_mc_eco,bench_clamped_bottom,1186
cheju_mc_eco,bench_clamped_left,540
cheju_mc_eco,bench_clamped_pixels,8816
cheju_mc_eco,bench_clamped_right,712
cheju_mc_eco,bench_clamped_top,841
cheju_mc_eco,bench_conflicts,88
cheju_mc_eco,bench_cycles,17563
cheju_mc_eco,bench_idle_end_ns,133194
cheju_mc_eco,bench_idle_start_ns,109194
cheju_mc_eco,bench_leaves16,95
cheju_mc_eco,bench_leaves4,268
cheju_mc_eco,bench_leaves8,65
cheju_mc_eco,bench_pixels_per_kilocycle,1865
cheju_mc_eco,bench_saturated_vectors,0
cheju_mc_eco,bench_split_quads,33
cheju_mc_eco,cell_area_um2,631602
cheju_mc_eco,core_area_um2,2.38536e+06
cheju_mc_eco,die_area_um2,2.5237e+06
cheju_mc_eco,excepted_endpoints,7256
cheju_mc_eco,exceptions,10
cheju_mc_eco,hold_slack_ns,0.122574
cheju_mc_eco,max_delays_ns,46
cheju_mc_eco,period_ns,6
cheju_mc_eco,power_mw,85.3954
cheju_mc_eco,setup_slack_ns,0.208207
cheju_mc_eco,synth_cells,23276
cheju_mc_eco,timed_endpoints,31706
cheju_mc_eco,wire_length_um,2.01529e+06
