name,figure,value
fse_table_stage,bench_close_to_desc_cycles,238
fse_table_stage,bench_cycles,8271
fse_table_stage,bench_frame_end_after_split_last_cancel,152
fse_table_stage,bench_mark_after_split_last_cancel,152
fse_table_stage,bench_mark_after_split_stalls,0
fse_table_stage,bench_seq_per_kcycle,1000
fse_table_stage,cell_area_um2,24391.6
fse_table_stage,core_area_um2,55725.3
fse_table_stage,die_area_um2,55829.5
fse_table_stage,excepted_endpoints,532
fse_table_stage,exceptions,12
fse_table_stage,hold_slack_ns,0.016881
fse_table_stage,max_delays_ns,1.25
fse_table_stage,period_ns,1.25
fse_table_stage,power_mw,38.9341
fse_table_stage,setup_slack_ns,0.188017
fse_table_stage,synth_cells,121569
fse_table_stage,timed_endpoints,136048
fse_table_stage,wire_length_um,919873
fse_table_stage_1067,bench_close_to_desc_cycles,238
fse_table_stage_1067,bench_cycles,8292
fse_table_stage_1067,bench_frame_end_after_split_last_cancel,152
fse_table_stage_1067,bench_mark_after_split_last_cancel,152
fse_table_stage_1067,bench_mark_after_split_stalls,0
fse_table_stage_1067,bench_seq_per_kcycle,1000
fse_table_stage_1067,cell_area_um2,24391.6
fse_table_stage_1067,core_area_um2,55725.3
fse_table_stage_1067,die_area_um2,55829.5
fse_table_stage_1067,excepted_endpoints,532
fse_table_stage_1067,exceptions,12
fse_table_stage_1067,hold_slack_ns,0.016881
fse_table_stage_1067,max_delays_ns,0.9375
fse_table_stage_1067,period_ns,0.9375
fse_table_stage_1067,power_mw,42.1855
fse_table_stage_1067,setup_slack_ns,0.077851
fse_table_stage_1067,synth_cells,121569
fse_table_stage_1067,timed_endpoints,136048
fse_table_stage_1067,wire_length_um,919873
fse_table_stage_eco,bench_close_to_desc_cycles,238
fse_table_stage_eco,bench_cycles,8271
fse_table_stage_eco,bench_frame_end_after_split_last_cancel,152
fse_table_stage_eco,bench_mark_after_split_last_cancel,152
fse_table_stage_eco,bench_mark_after_split_stalls,0
fse_table_stage_eco,bench_seq_per_kcycle,1000
fse_table_stage_eco,cell_area_um2,24468.3
fse_table_stage_eco,core_area_um2,55725.3
fse_table_stage_eco,die_area_um2,55829.5
fse_table_stage_eco,excepted_endpoints,524
fse_table_stage_eco,exceptions,12
fse_table_stage_eco,hold_slack_ns,0.01486
fse_table_stage_eco,max_delays_ns,1.25
fse_table_stage_eco,period_ns,1.25
fse_table_stage_eco,power_mw,38.7028
fse_table_stage_eco,setup_slack_ns,0.090963
fse_table_stage_eco,synth_cells,116351
fse_table_stage_eco,timed_endpoints,136024
fse_table_stage_eco,wire_length_um,854017
