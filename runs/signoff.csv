name,figure,value
fse_table_stage,bench_close_to_desc_cycles,238
fse_table_stage,bench_cycles,8271
fse_table_stage,bench_frame_end_after_split_last_cancel,152
fse_table_stage,bench_mark_after_split_last_cancel,152
fse_table_stage,bench_mark_after_split_stalls,0
fse_table_stage,bench_seq_per_kcycle,1000
fse_table_stage,cell_area_um2,24468.3
fse_table_stage,core_area_um2,55725.3
fse_table_stage,die_area_um2,55829.5
fse_table_stage,excepted_endpoints,512
fse_table_stage,exceptions,12
fse_table_stage,hold_slack_ns,0.014846
fse_table_stage,max_delays_ns,1.25
fse_table_stage,period_ns,1.25
fse_table_stage,power_mw,38.6976
fse_table_stage,setup_slack_ns,0.090514
fse_table_stage,synth_cells,115772
fse_table_stage,timed_endpoints,135988
fse_table_stage,wire_length_um,851814
