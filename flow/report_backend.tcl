# Timing of one mode at both corners on a saved database after the clock tree.
# Placed databases use the placement estimate, routed ones extracted parasitics.
source flow/backend.tcl
set mode $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)
load_backend_stage $build/$stage.odb
set_layers
set_wire_parasitics
if {[string match 4_* $stage]} {
  estimate_parasitics -placement
} else {
  read_routed_parasitics $build/$stage.odb $build/${stage}_$mode.spef
}

# Port budgets take their reference register when the constraints are read, so they come last
set ::clock_tree_built 1
read_mode $mode
report_stage $stage $mode
