name,figure,value
doradito,bench_dram_lines_per_kcycle,500
doradito,bench_mixed_end_ns,37149
doradito,bench_mixed_start_ns,10783
doradito,bench_read_lines_per_kcycle,500
doradito,bench_tag_to_command_cycles,6
doradito,bench_write_lines_per_kcycle,500
doradito,cell_area_um2,13617.2
doradito,core_area_um2,51344.8
doradito,die_area_um2,53312.9
doradito,excepted_endpoints,24014
doradito,exceptions,44
doradito,hold_slack_ns,0.00205
doradito,max_delays_ns,2.02
doradito,period_ns,1.111
doradito,power_mw,148.627
doradito,setup_slack_ns,0.013306
doradito,synth_cells,66727
doradito,timed_endpoints,113970
doradito,wire_length_um,919996
