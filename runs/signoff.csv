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
tfa_slice,cell_area_um2,308744
tfa_slice,core_area_um2,1.22526e+06
tfa_slice,die_area_um2,1.2743e+06
tfa_slice,excepted_endpoints,2268
tfa_slice,exceptions,9
tfa_slice,hold_slack_ns,0.047132
tfa_slice,max_delays_ns,12
tfa_slice,period_ns,8.695
tfa_slice,power_mw,7.00748
tfa_slice,setup_slack_ns,0.603343
tfa_slice,synth_cells,10790
tfa_slice,timed_endpoints,23266
tfa_slice,wire_length_um,1.19931e+06
tfa_top,bench_power_end_ns,190508
tfa_top,bench_power_start_ns,28710
tfa_top,bench_shift_end_ns,50507
tfa_top,bench_shift_start_ns,42479
tfa_top,bench_top_msps,5.95
tfa_top,bench_top_one_slice_seg_per_kcycle,181
tfa_top,cell_area_um2,794007
tfa_top,core_area_um2,6.98616e+06
tfa_top,die_area_um2,7.14166e+06
tfa_top,excepted_endpoints,4085
tfa_top,exceptions,17
tfa_top,hold_slack_ns,0.063284
tfa_top,max_delays_ns,50.695
tfa_top,period_ns,8.695
tfa_top,power_mw,42.9632
tfa_top,setup_slack_ns,0.904895
tfa_top,synth_cells,22050
tfa_top,timed_endpoints,62467
tfa_top,wire_length_um,3.23797e+06
