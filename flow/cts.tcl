# Clock trees, then hold repair in the functional mode
source flow/backend.tcl
load_backend_stage $build/3_place.odb
set block [ord::get_db_block]
set_layers
read_mode func
set_wire_parasitics

# Trees start at the root muxes. The nets ahead of them are a few microns long, and the
# split clock gates drive their clusters directly. The root nets take plain names, which the
# tree builder's net list can match.
set clock_nets {}
foreach {domain root} {mclk u_mclk_occ.u_root_mux.u_mux uclk u_uclk_occ.u_root_mux.u_mux hclk u_hclk_mux.u_mux} {
  set net [[[$block findInst $root] findITerm Y] getNet]
  if {[$net getName] ne "${domain}_root"} {
    $net rename ${domain}_root
  }
  lappend clock_nets ${domain}_root
}

# The tree builder gives macros a separate tree of their own, clocked well ahead of the
# registers. Take the macro clock pins off before the tree and give each one a leaf buffer of its
# own after it, beside the pin and driven from the same branch as the nearest register leaf, so
# macros and registers share one insertion. Hung directly on that leaf, up to three macro pins
# 40 to 60 um away slowed its clock edges to 96 ps at TT.
set detached {}
foreach iterm [macro_clock_iterms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
  }
  lappend detached [list $iterm [$net getName]]
  $iterm disconnect
}
puts "cts: detached [llength $detached] macro clock pins"

source flow/clock_prep.tcl
repair_clock_inverters

# The controllers now stand at the clock pins, away from the tie cells that hold some of their
# pins, so every tie load gets a tie cell of its own beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 $tie
}

# Without -no_insertion_delay the builder delays the whole register tree to match its gated
# branches, which added twelve delay buffers (200 ps) to the mclk insertion.
clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_buffer $clock_leaf_buffer \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -repair_clock_nets -no_insertion_delay

set macro_leaf_count 0
foreach entry $detached {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "cts: clock net $root_name of [[$iterm getInst] getName] is gone after the tree"
  }
  lassign [iterm_location $iterm] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaf_nets $root] {
    set location [net_driver_location $leaf]
    if {$location eq ""} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under $root_name for [[$iterm getInst] getName]"
  }
  set leaf_buffer ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  set branch [[$leaf_buffer findITerm A] getNet]
  incr macro_leaf_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_leaf_buffer] clkbuf_macro_$macro_leaf_count]
  # beside the macro edge that holds the pin, outside the halo
  set macro_box [[$iterm getInst] getBBox]
  set gap [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_leaf_count]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  puts [format "cts: %s/%s on its own leaf from %s, nearest leaf driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$branch getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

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
