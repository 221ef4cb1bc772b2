# Repair on the built trees in the functional mode
source flow/backend.tcl
load_backend_stage $build/4_0_tree.odb
set block [ord::get_db_block]
set_layers

# Port budgets now count from the built tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_mode func
set_wire_parasitics
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_1_cts_skew.rpt

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
repair_design_test_free 10
# Setup repair on the built trees, with placement estimates and no incremental routing: with
# incremental routing it had not finished a pass after 20 minutes. A trial on the tree stage's
# database of the second full run went from -123.4 ps to -22.9 ps in the first call, which
# ends when its iteration budget is spent on the worst endpoints, and to +2.8 ps in the second,
# which starts again from the endpoints left (runs/clock_tree.rst). Most moves were threshold
# swaps. Hold is repaired after it, in this mode and in the test modes.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -max_iterations $setup_iterations_first
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -max_iterations $setup_iterations_second
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_1_cts func

# Tree and repair buffers are new instances and need their supplies
global_connect
write_db $build/4_1_cts.odb
