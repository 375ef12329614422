name,figure,value
fse_table_stage,bench_close_to_desc_cycles,293
fse_table_stage,bench_cycles,8271
fse_table_stage,bench_mark_after_split_stalls,163
fse_table_stage,bench_seq_per_kcycle,1000
fse_table_stage,cell_area_um2,25573.2
fse_table_stage,core_area_um2,55829.5
fse_table_stage,die_area_um2,55829.5
fse_table_stage,excepted_endpoints,512
fse_table_stage,exceptions,12
fse_table_stage,hold_slack_ns,0.012494
fse_table_stage,max_delays_ns,1.25
fse_table_stage,period_ns,1.25
fse_table_stage,power_mw,85.4741
fse_table_stage,setup_slack_ns,0.051749
fse_table_stage,synth_cells,138593
fse_table_stage,timed_endpoints,138542
fse_table_stage,wire_length_um,924102
