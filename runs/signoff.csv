name,figure,value
tfa_slice,bench_cfg_wait_idle_cycles,6
tfa_slice,bench_cfg_wait_max_cycles,22
tfa_slice,bench_power_end_ns,194995
tfa_slice,bench_power_start_ns,45658
tfa_slice,bench_shift_end_ns,41065
tfa_slice,bench_shift_start_ns,33085
tfa_slice,bench_slice_event_seg_per_kcycle,500
tfa_slice,bench_slice_event_seg_per_kcycle_ready_25,243
tfa_slice,bench_slice_inorder_seg_per_kcycle_ready_low,500
tfa_slice,bench_slice_latency_cycles,7
tfa_slice,bench_slice_seg_per_kcycle,500
tfa_slice,bench_slice_seg_per_kcycle_cfg,459
tfa_slice,bench_slice_seg_per_kcycle_no_cfg,500
tfa_slice,bench_slice_two_pass_seg_per_kcycle,250
tfa_slice,cell_area_um2,316504
tfa_slice,core_area_um2,1.22392e+06
tfa_slice,die_area_um2,1.27293e+06
tfa_slice,excepted_endpoints,2380
tfa_slice,exceptions,9
tfa_slice,hold_slack_ns,0.04384
tfa_slice,max_delays_ns,12
tfa_slice,period_ns,8.695
tfa_slice,power_mw,7.18324
tfa_slice,setup_slack_ns,0.657737
tfa_slice,synth_cells,10779
tfa_slice,timed_endpoints,23462
tfa_slice,wire_length_um,1.16995e+06
tfa_slice_eco,bench_cfg_wait_idle_cycles,6
tfa_slice_eco,bench_cfg_wait_max_cycles,22
tfa_slice_eco,bench_power_end_ns,194995
tfa_slice_eco,bench_power_start_ns,45658
tfa_slice_eco,bench_shift_end_ns,41065
tfa_slice_eco,bench_shift_start_ns,33085
tfa_slice_eco,bench_slice_event_seg_per_kcycle,500
tfa_slice_eco,bench_slice_event_seg_per_kcycle_ready_25,243
tfa_slice_eco,bench_slice_inorder_seg_per_kcycle_ready_low,500
tfa_slice_eco,bench_slice_latency_cycles,7
tfa_slice_eco,bench_slice_seg_per_kcycle,500
tfa_slice_eco,bench_slice_seg_per_kcycle_cfg,459
tfa_slice_eco,bench_slice_seg_per_kcycle_no_cfg,500
tfa_slice_eco,bench_slice_two_pass_seg_per_kcycle,250
tfa_slice_eco,cell_area_um2,310827
tfa_slice_eco,core_area_um2,1.22392e+06
tfa_slice_eco,die_area_um2,1.27293e+06
tfa_slice_eco,excepted_endpoints,2268
tfa_slice_eco,exceptions,9
tfa_slice_eco,hold_slack_ns,0.085216
tfa_slice_eco,max_delays_ns,12
tfa_slice_eco,period_ns,8.695
tfa_slice_eco,power_mw,6.88367
tfa_slice_eco,setup_slack_ns,0.610047
tfa_slice_eco,synth_cells,10779
tfa_slice_eco,timed_endpoints,23266
tfa_slice_eco,wire_length_um,1.18626e+06
tfa_top,bench_power_end_ns,190508
tfa_top,bench_power_start_ns,28710
tfa_top,bench_shift_end_ns,52829
tfa_top,bench_shift_start_ns,44801
tfa_top,bench_top_msps,5.95
tfa_top,bench_top_one_slice_msps,5.95
tfa_top,bench_top_one_slice_seg_per_kcycle,178
tfa_top,cell_area_um2,773188
tfa_top,core_area_um2,6.74338e+06
tfa_top,die_area_um2,6.89798e+06
tfa_top,excepted_endpoints,4554
tfa_top,exceptions,17
tfa_top,hold_slack_ns,0.088743
tfa_top,max_delays_ns,50.695
tfa_top,period_ns,8.695
tfa_top,power_mw,42.3121
tfa_top,setup_slack_ns,0.329858
tfa_top,synth_cells,20911
tfa_top,timed_endpoints,60605
tfa_top,wire_length_um,2.81746e+06
tfa_top_eco,bench_power_end_ns,190508
tfa_top_eco,bench_power_start_ns,28710
tfa_top_eco,bench_shift_end_ns,52829
tfa_top_eco,bench_shift_start_ns,44801
tfa_top_eco,bench_top_msps,5.95
tfa_top_eco,bench_top_one_slice_seg_per_kcycle,173
tfa_top_eco,cell_area_um2,761511
tfa_top_eco,core_area_um2,6.74338e+06
tfa_top_eco,die_area_um2,6.89798e+06
tfa_top_eco,excepted_endpoints,4161
tfa_top_eco,exceptions,17
tfa_top_eco,hold_slack_ns,0.080941
tfa_top_eco,max_delays_ns,50.695
tfa_top_eco,period_ns,8.695
tfa_top_eco,power_mw,40.4429
tfa_top_eco,setup_slack_ns,0.660995
tfa_top_eco,synth_cells,21104
tfa_top_eco,timed_endpoints,59956
tfa_top_eco,wire_length_um,2.87896e+06
