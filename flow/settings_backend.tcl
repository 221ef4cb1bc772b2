# Flow settings for the clock tree, routing and finishing, by stage

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer BUFx16f_ASAP7_75t_SL
set clock_cluster_size 16
set clock_cluster_diameter 30
set clock_gate_cluster_size 8
set clock_gate_cluster_diameter 30
set trunk_spacing 65
set shift_delay_buffer BUFx2_ASAP7_75t_R
set shift_delay_buffer_ps 25
set clock_gate_max_sinks 16
set clock_gate_max_span 40
set clock_gate_master ICGx5_ASAP7_75t_SL
set hold_margin 8
set setup_margin 5
set setup_iterations_first 300
set setup_iterations_second 1500

# routing
set layer_adjustment {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15}
set backend_thread_count 14
set route_iterations 64

# finishing
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
