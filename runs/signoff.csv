name,figure,value
lane_slice,bench_cycles,20443
lane_slice,bench_eb_max_occupancy_lane0,3
lane_slice,bench_eb_max_occupancy_lane1,1
lane_slice,bench_eb_max_occupancy_lane2,1
lane_slice,bench_eb_max_occupancy_lane3,1
lane_slice,bench_eb_min_occupancy_lane0,0
lane_slice,bench_eb_min_occupancy_lane1,0
lane_slice,bench_eb_min_occupancy_lane2,0
lane_slice,bench_eb_min_occupancy_lane3,0
lane_slice,bench_eb_overflow_lane0,0
lane_slice,bench_eb_overflow_lane1,0
lane_slice,bench_eb_overflow_lane2,0
lane_slice,bench_eb_overflow_lane3,0
lane_slice,bench_eb_underflow_lane0,0
lane_slice,bench_eb_underflow_lane1,0
lane_slice,bench_eb_underflow_lane2,0
lane_slice,bench_eb_underflow_lane3,0
lane_slice,bench_lane_skew_words,61.9
lane_slice,bench_pixels_per_cycle,3.907
lane_slice,bench_rows_truncated_at_132_labels,3
lane_slice,bench_runs_per_cycle,0.977
lane_slice,bench_skew_63_words_measured,62.9
lane_slice,bench_skew_64_words_measured,63.9
lane_slice,bench_skew_65_words_measured,64.9
lane_slice,cell_area_um2,311275
lane_slice,core_area_um2,760669
lane_slice,die_area_um2,783821
lane_slice,excepted_endpoints,88
lane_slice,exceptions,13
lane_slice,hold_slack_ns,0.11623
lane_slice,max_delays_ns,10
lane_slice,period_ns,7.518
lane_slice,power_mw,14.8759
lane_slice,setup_slack_ns,0.91956
lane_slice,synth_cells,13424
lane_slice,timed_endpoints,18135
lane_slice,wire_length_um,854608
lane_slice_lp,bench_cycles,20443
lane_slice_lp,bench_eb_max_occupancy_lane0,3
lane_slice_lp,bench_eb_max_occupancy_lane1,1
lane_slice_lp,bench_eb_max_occupancy_lane2,1
lane_slice_lp,bench_eb_max_occupancy_lane3,1
lane_slice_lp,bench_eb_min_occupancy_lane0,0
lane_slice_lp,bench_eb_min_occupancy_lane1,0
lane_slice_lp,bench_eb_min_occupancy_lane2,0
lane_slice_lp,bench_eb_min_occupancy_lane3,0
lane_slice_lp,bench_eb_overflow_lane0,0
lane_slice_lp,bench_eb_overflow_lane1,0
lane_slice_lp,bench_eb_overflow_lane2,0
lane_slice_lp,bench_eb_overflow_lane3,0
lane_slice_lp,bench_eb_underflow_lane0,0
lane_slice_lp,bench_eb_underflow_lane1,0
lane_slice_lp,bench_eb_underflow_lane2,0
lane_slice_lp,bench_eb_underflow_lane3,0
lane_slice_lp,bench_lane_skew_words,61.9
lane_slice_lp,bench_pixels_per_cycle,3.907
lane_slice_lp,bench_rows_truncated_at_132_labels,3
lane_slice_lp,bench_runs_per_cycle,0.977
lane_slice_lp,bench_skew_63_words_measured,62.9
lane_slice_lp,bench_skew_64_words_measured,63.9
lane_slice_lp,bench_skew_65_words_measured,64.9
lane_slice_lp,cell_area_um2,298605
lane_slice_lp,core_area_um2,760669
lane_slice_lp,die_area_um2,783821
lane_slice_lp,excepted_endpoints,88
lane_slice_lp,exceptions,13
lane_slice_lp,hold_slack_ns,0.127447
lane_slice_lp,max_delays_ns,10
lane_slice_lp,period_ns,7.518
lane_slice_lp,power_mw,17.0337
lane_slice_lp,setup_slack_ns,1.00354
lane_slice_lp,synth_cells,10658
lane_slice_lp,timed_endpoints,18227
lane_slice_lp,wire_length_um,807480
lane_slice_r22,bench_cycles,20443
lane_slice_r22,bench_eb_max_occupancy_lane0,3
lane_slice_r22,bench_eb_max_occupancy_lane1,1
lane_slice_r22,bench_eb_max_occupancy_lane2,1
lane_slice_r22,bench_eb_max_occupancy_lane3,1
lane_slice_r22,bench_eb_min_occupancy_lane0,0
lane_slice_r22,bench_eb_min_occupancy_lane1,0
lane_slice_r22,bench_eb_min_occupancy_lane2,0
lane_slice_r22,bench_eb_min_occupancy_lane3,0
lane_slice_r22,bench_eb_overflow_lane0,0
lane_slice_r22,bench_eb_overflow_lane1,0
lane_slice_r22,bench_eb_overflow_lane2,0
lane_slice_r22,bench_eb_overflow_lane3,0
lane_slice_r22,bench_eb_underflow_lane0,0
lane_slice_r22,bench_eb_underflow_lane1,0
lane_slice_r22,bench_eb_underflow_lane2,0
lane_slice_r22,bench_eb_underflow_lane3,0
lane_slice_r22,bench_lane_skew_words,61.9
lane_slice_r22,bench_pixels_per_cycle,3.907
lane_slice_r22,bench_rows_truncated_at_132_labels,0
lane_slice_r22,bench_runs_per_cycle,0.977
lane_slice_r22,bench_skew_63_words_measured,62.9
lane_slice_r22,bench_skew_64_words_measured,63.9
lane_slice_r22,bench_skew_65_words_measured,64.9
lane_slice_r22,cell_area_um2,341606
lane_slice_r22,core_area_um2,760669
lane_slice_r22,die_area_um2,783821
lane_slice_r22,excepted_endpoints,98
lane_slice_r22,exceptions,13
lane_slice_r22,hold_slack_ns,0.117398
lane_slice_r22,max_delays_ns,10
lane_slice_r22,period_ns,7.518
lane_slice_r22,power_mw,17.7902
lane_slice_r22,setup_slack_ns,0.901074
lane_slice_r22,synth_cells,12165
lane_slice_r22,timed_endpoints,20152
lane_slice_r22,wire_length_um,925226
lane_slice_window,bench_cycles,20443
lane_slice_window,bench_eb_max_occupancy_lane0,3
lane_slice_window,bench_eb_max_occupancy_lane1,1
lane_slice_window,bench_eb_max_occupancy_lane2,1
lane_slice_window,bench_eb_max_occupancy_lane3,1
lane_slice_window,bench_eb_min_occupancy_lane0,0
lane_slice_window,bench_eb_min_occupancy_lane1,0
lane_slice_window,bench_eb_min_occupancy_lane2,0
lane_slice_window,bench_eb_min_occupancy_lane3,0
lane_slice_window,bench_eb_overflow_lane0,0
lane_slice_window,bench_eb_overflow_lane1,0
lane_slice_window,bench_eb_overflow_lane2,0
lane_slice_window,bench_eb_overflow_lane3,0
lane_slice_window,bench_eb_underflow_lane0,0
lane_slice_window,bench_eb_underflow_lane1,0
lane_slice_window,bench_eb_underflow_lane2,0
lane_slice_window,bench_eb_underflow_lane3,0
lane_slice_window,bench_lane_skew_words,61.9
lane_slice_window,bench_pixels_per_cycle,3.907
lane_slice_window,bench_rows_truncated_at_132_labels,3
lane_slice_window,bench_runs_per_cycle,0.977
lane_slice_window,bench_skew_63_words_measured,62.9
lane_slice_window,bench_skew_64_words_measured,63.9
lane_slice_window,bench_skew_65_words_measured,64.9
lane_slice_window,cell_area_um2,311275
lane_slice_window,core_area_um2,760669
lane_slice_window,die_area_um2,783821
lane_slice_window,excepted_endpoints,88
lane_slice_window,exceptions,13
lane_slice_window,hold_slack_ns,0.11623
lane_slice_window,max_delays_ns,10
lane_slice_window,period_ns,7.518
lane_slice_window,power_mw,26.4195
lane_slice_window,setup_slack_ns,0.91956
lane_slice_window,synth_cells,13424
lane_slice_window,timed_endpoints,18135
lane_slice_window,wire_length_um,854608
volume_assembler,bench_cycles,20443
volume_assembler,bench_eb_max_occupancy_lane0,3
volume_assembler,bench_eb_max_occupancy_lane1,1
volume_assembler,bench_eb_max_occupancy_lane2,1
volume_assembler,bench_eb_max_occupancy_lane3,1
volume_assembler,bench_eb_min_occupancy_lane0,0
volume_assembler,bench_eb_min_occupancy_lane1,0
volume_assembler,bench_eb_min_occupancy_lane2,0
volume_assembler,bench_eb_min_occupancy_lane3,0
volume_assembler,bench_eb_overflow_lane0,0
volume_assembler,bench_eb_overflow_lane1,0
volume_assembler,bench_eb_overflow_lane2,0
volume_assembler,bench_eb_overflow_lane3,0
volume_assembler,bench_eb_underflow_lane0,0
volume_assembler,bench_eb_underflow_lane1,0
volume_assembler,bench_eb_underflow_lane2,0
volume_assembler,bench_eb_underflow_lane3,0
volume_assembler,bench_lane_skew_words,61.9
volume_assembler,bench_pixels_per_cycle,3.907
volume_assembler,bench_rows_truncated_at_132_labels,3
volume_assembler,bench_runs_per_cycle,0.977
volume_assembler,bench_skew_63_words_measured,62.9
volume_assembler,bench_skew_64_words_measured,63.9
volume_assembler,bench_skew_65_words_measured,64.9
volume_assembler,cell_area_um2,807036
volume_assembler,core_area_um2,5.54396e+06
volume_assembler,die_area_um2,5.60085e+06
volume_assembler,excepted_endpoints,192
volume_assembler,exceptions,16
volume_assembler,hold_slack_ns,0.14141
volume_assembler,max_delays_ns,8
volume_assembler,period_ns,7.518
volume_assembler,power_mw,109.418
volume_assembler,setup_slack_ns,0.194537
volume_assembler,synth_cells,40446
volume_assembler,timed_endpoints,40554
volume_assembler,wire_length_um,3.38494e+06
volume_assembler_eco1,bench_cycles,20443
volume_assembler_eco1,bench_eb_max_occupancy_lane0,3
volume_assembler_eco1,bench_eb_max_occupancy_lane1,1
volume_assembler_eco1,bench_eb_max_occupancy_lane2,1
volume_assembler_eco1,bench_eb_max_occupancy_lane3,1
volume_assembler_eco1,bench_eb_min_occupancy_lane0,0
volume_assembler_eco1,bench_eb_min_occupancy_lane1,0
volume_assembler_eco1,bench_eb_min_occupancy_lane2,0
volume_assembler_eco1,bench_eb_min_occupancy_lane3,0
volume_assembler_eco1,bench_eb_overflow_lane0,0
volume_assembler_eco1,bench_eb_overflow_lane1,0
volume_assembler_eco1,bench_eb_overflow_lane2,0
volume_assembler_eco1,bench_eb_overflow_lane3,0
volume_assembler_eco1,bench_eb_underflow_lane0,0
volume_assembler_eco1,bench_eb_underflow_lane1,0
volume_assembler_eco1,bench_eb_underflow_lane2,0
volume_assembler_eco1,bench_eb_underflow_lane3,0
volume_assembler_eco1,bench_lane_skew_words,61.9
volume_assembler_eco1,bench_pixels_per_cycle,3.907
volume_assembler_eco1,bench_rows_truncated_at_132_labels,3
volume_assembler_eco1,bench_runs_per_cycle,0.977
volume_assembler_eco1,bench_skew_63_words_measured,62.9
volume_assembler_eco1,bench_skew_64_words_measured,63.9
volume_assembler_eco1,bench_skew_65_words_measured,64.9
volume_assembler_eco1,cell_area_um2,807174
volume_assembler_eco1,core_area_um2,5.54396e+06
volume_assembler_eco1,die_area_um2,5.60085e+06
volume_assembler_eco1,excepted_endpoints,192
volume_assembler_eco1,exceptions,16
volume_assembler_eco1,hold_slack_ns,0.14141
volume_assembler_eco1,max_delays_ns,8
volume_assembler_eco1,period_ns,7.518
volume_assembler_eco1,power_mw,109.425
volume_assembler_eco1,setup_slack_ns,0.194593
volume_assembler_eco1,synth_cells,40370
volume_assembler_eco1,timed_endpoints,40560
volume_assembler_eco1,wire_length_um,3.38864e+06
volume_assembler_eco2,bench_cycles,20443
volume_assembler_eco2,bench_eb_max_occupancy_lane0,3
volume_assembler_eco2,bench_eb_max_occupancy_lane1,1
volume_assembler_eco2,bench_eb_max_occupancy_lane2,1
volume_assembler_eco2,bench_eb_max_occupancy_lane3,1
volume_assembler_eco2,bench_eb_min_occupancy_lane0,0
volume_assembler_eco2,bench_eb_min_occupancy_lane1,0
volume_assembler_eco2,bench_eb_min_occupancy_lane2,0
volume_assembler_eco2,bench_eb_min_occupancy_lane3,0
volume_assembler_eco2,bench_eb_overflow_lane0,0
volume_assembler_eco2,bench_eb_overflow_lane1,0
volume_assembler_eco2,bench_eb_overflow_lane2,0
volume_assembler_eco2,bench_eb_overflow_lane3,0
volume_assembler_eco2,bench_eb_underflow_lane0,0
volume_assembler_eco2,bench_eb_underflow_lane1,0
volume_assembler_eco2,bench_eb_underflow_lane2,0
volume_assembler_eco2,bench_eb_underflow_lane3,0
volume_assembler_eco2,bench_lane_skew_words,61.9
volume_assembler_eco2,bench_pixels_per_cycle,3.907
volume_assembler_eco2,bench_rows_truncated_at_132_labels,3
volume_assembler_eco2,bench_runs_per_cycle,0.977
volume_assembler_eco2,bench_skew_63_words_measured,62.9
volume_assembler_eco2,bench_skew_64_words_measured,63.9
volume_assembler_eco2,bench_skew_65_words_measured,64.9
volume_assembler_eco2,cell_area_um2,906968
volume_assembler_eco2,core_area_um2,5.54396e+06
volume_assembler_eco2,die_area_um2,5.60085e+06
volume_assembler_eco2,excepted_endpoints,190
volume_assembler_eco2,exceptions,16
volume_assembler_eco2,hold_slack_ns,0.122371
volume_assembler_eco2,max_delays_ns,8
volume_assembler_eco2,own_power_mw,18.7012
volume_assembler_eco2,period_ns,7.518
volume_assembler_eco2,power_mw,87.8565
volume_assembler_eco2,setup_slack_ns,0.370488
volume_assembler_eco2,synth_cells,37273
volume_assembler_eco2,timed_endpoints,41132
volume_assembler_eco2,wire_length_um,3.68276e+06
volume_assembler_lp,bench_cycles,20443
volume_assembler_lp,bench_eb_max_occupancy_lane0,3
volume_assembler_lp,bench_eb_max_occupancy_lane1,1
volume_assembler_lp,bench_eb_max_occupancy_lane2,1
volume_assembler_lp,bench_eb_max_occupancy_lane3,1
volume_assembler_lp,bench_eb_min_occupancy_lane0,0
volume_assembler_lp,bench_eb_min_occupancy_lane1,0
volume_assembler_lp,bench_eb_min_occupancy_lane2,0
volume_assembler_lp,bench_eb_min_occupancy_lane3,0
volume_assembler_lp,bench_eb_overflow_lane0,0
volume_assembler_lp,bench_eb_overflow_lane1,0
volume_assembler_lp,bench_eb_overflow_lane2,0
volume_assembler_lp,bench_eb_overflow_lane3,0
volume_assembler_lp,bench_eb_underflow_lane0,0
volume_assembler_lp,bench_eb_underflow_lane1,0
volume_assembler_lp,bench_eb_underflow_lane2,0
volume_assembler_lp,bench_eb_underflow_lane3,0
volume_assembler_lp,bench_lane_skew_words,61.9
volume_assembler_lp,bench_pixels_per_cycle,3.907
volume_assembler_lp,bench_rows_truncated_at_132_labels,3
volume_assembler_lp,bench_runs_per_cycle,0.977
volume_assembler_lp,bench_skew_63_words_measured,62.9
volume_assembler_lp,bench_skew_64_words_measured,63.9
volume_assembler_lp,bench_skew_65_words_measured,64.9
volume_assembler_lp,cell_area_um2,905983
volume_assembler_lp,core_area_um2,5.54396e+06
volume_assembler_lp,die_area_um2,5.60085e+06
volume_assembler_lp,excepted_endpoints,190
volume_assembler_lp,exceptions,16
volume_assembler_lp,hold_slack_ns,0.122261
volume_assembler_lp,max_delays_ns,8
volume_assembler_lp,own_power_mw,18.678
volume_assembler_lp,period_ns,7.518
volume_assembler_lp,power_mw,87.8334
volume_assembler_lp,setup_slack_ns,0.372737
volume_assembler_lp,synth_cells,36899
volume_assembler_lp,timed_endpoints,41108
volume_assembler_lp,wire_length_um,3.67223e+06
volume_assembler_r22,bench_cycles,20443
volume_assembler_r22,bench_eb_max_occupancy_lane0,3
volume_assembler_r22,bench_eb_max_occupancy_lane1,1
volume_assembler_r22,bench_eb_max_occupancy_lane2,1
volume_assembler_r22,bench_eb_max_occupancy_lane3,1
volume_assembler_r22,bench_eb_min_occupancy_lane0,0
volume_assembler_r22,bench_eb_min_occupancy_lane1,0
volume_assembler_r22,bench_eb_min_occupancy_lane2,0
volume_assembler_r22,bench_eb_min_occupancy_lane3,0
volume_assembler_r22,bench_eb_overflow_lane0,0
volume_assembler_r22,bench_eb_overflow_lane1,0
volume_assembler_r22,bench_eb_overflow_lane2,0
volume_assembler_r22,bench_eb_overflow_lane3,0
volume_assembler_r22,bench_eb_underflow_lane0,0
volume_assembler_r22,bench_eb_underflow_lane1,0
volume_assembler_r22,bench_eb_underflow_lane2,0
volume_assembler_r22,bench_eb_underflow_lane3,0
volume_assembler_r22,bench_lane_skew_words,61.9
volume_assembler_r22,bench_pixels_per_cycle,3.907
volume_assembler_r22,bench_rows_truncated_at_132_labels,0
volume_assembler_r22,bench_runs_per_cycle,0.977
volume_assembler_r22,bench_skew_63_words_measured,62.9
volume_assembler_r22,bench_skew_64_words_measured,63.9
volume_assembler_r22,bench_skew_65_words_measured,64.9
volume_assembler_r22,cell_area_um2,947933
volume_assembler_r22,core_area_um2,5.54396e+06
volume_assembler_r22,die_area_um2,5.60085e+06
volume_assembler_r22,excepted_endpoints,198
volume_assembler_r22,exceptions,16
volume_assembler_r22,hold_slack_ns,0.134951
volume_assembler_r22,max_delays_ns,8
volume_assembler_r22,own_power_mw,19.6491
volume_assembler_r22,period_ns,7.518
volume_assembler_r22,power_mw,91.8309
volume_assembler_r22,setup_slack_ns,0.334292
volume_assembler_r22,synth_cells,37535
volume_assembler_r22,timed_endpoints,42575
volume_assembler_r22,wire_length_um,3.69589e+06
