name,figure,value
doradito,bench_dram_lines_per_kcycle,500
doradito,bench_mixed_end_ns,37164
doradito,bench_mixed_start_ns,10777
doradito,bench_read_lines_per_kcycle,500
doradito,bench_write_lines_per_kcycle,500
doradito,cell_area_um2,13871.5
doradito,core_area_um2,51344.8
doradito,die_area_um2,53312.9
doradito,excepted_endpoints,3298
doradito,exceptions,82
doradito,hold_slack_ns,-0.022037
doradito,max_delays_ns,2.02
doradito,period_ns,1.111
doradito,power_mw,148.845
doradito,setup_slack_ns,-0.068757
doradito,synth_cells,64967
doradito,timed_endpoints,133266
doradito,wire_length_um,835927
