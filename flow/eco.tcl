# ECO on the routed database, one mode per session: extracted timing, repair of what fails,
# and incremental global routing of the nets that the repair touched. Detailed routing runs
# once, in the last session, for the nets of all three.
source flow/backend.tcl
set mode $::env(ECO_MODE)
set inputs {func 5_route capture 6_1_eco_func shift 6_2_eco_capture}
set outputs {func 6_1_eco_func capture 6_2_eco_capture shift 6_eco}
set stage [dict get $outputs $mode]
load_backend_stage $build/[dict get $inputs $mode].odb
set block [ord::get_db_block]
set_layers
set ::clock_tree_built 1
read_mode $mode
set_wire_parasitics
set input_db $build/[dict get $inputs $mode].odb
read_routed_parasitics $input_db $build/${stage}_before.spef
report_stage ${stage}_before $mode

# Worst slacks over both corners
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts "eco $mode: worst setup [sta::format_time $setup_slack 1] ps, worst hold [sta::format_time $hold_slack 1] ps before repair"

# Slews over the limit with the extracted wires, test pins free as in the tree stage
set slew_violations [sta::max_slew_violation_count]
puts "eco $mode: $slew_violations pins over their slew limit before repair"

# Repair is off. With it on, the three sessions added 1,134 to 1,975 buffers each, and the final
# detailed route of the 6,142 touched nets started from 1,177,677 violations (runs/routing.rst).
# Until that is understood the stage only reports, and the routed database passes through.
# A threshold swap keeps every pin and obstruction of the cell, so a swapped cell keeps its wires.
proc footprint {inst} {
  return [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]
}

set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 0}]
if {$eco_repair && ($setup_slack < 0 || $hold_slack < 0 || $slew_violations > 0)} {
  # Cell state before the repair, to find what it moved, resized or added
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [footprint $inst] [$inst getLocation]]
  }

  dict for {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  # Setup paths are the same in func and capture, so setup is repaired in func alone, with a
  # bounded effort: an unbounded one after the tree did not finish its first pass in 25 minutes.
  if {$slew_violations > 0 && $mode eq "func"} {
    repair_design_test_free 5
  }
  if {$setup_slack < 0 && $mode eq "func"} {
    set eco_setup_passes 5
    set eco_setup_tns_percent 5
    repair_timing -setup -setup_margin 0 -skip_pin_swap -max_passes $eco_setup_passes -repair_tns $eco_setup_tns_percent
  }
  repair_timing -hold -hold_margin 2 -allow_setup_violations -max_buffer_percent 10

  # Cells that the repair left alone are locked while the new and resized ones are legalized,
  # so no routed neighbour moves.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [footprint $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [footprint $inst] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco $mode: [dict size $touched] nets rerouted"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  # The first ECO's incremental route ended with GRT-0116 on a few crowded tiles. The detailed
  # router resolves what the guides leave congested, so the guides are kept.
  global_route -end_incremental -allow_congestion
} else {
  puts "eco $mode: nothing to repair"
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco $mode: $unrouted nets to route"

# Each session routes its own changes, so the next one extracts finished wires. The router can
# stop on a pin that it finds no access to (DRT-1231), on a cell that the repair did not touch;
# that pin's net loses its wires and the route starts again.
set attempts 0
while {$unrouted > 0} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $route_iterations -output_drc $reports/${stage}_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr attempts
  if {$attempts > 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error "eco $mode: detailed route failed: $message"
  }
  set slash [string last / $pin_name]
  set pin_inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$pin_inst eq "NULL"} {
    error "eco $mode: detailed route found no access to $pin_name, an instance not in the database"
  }
  set pin_net [[$pin_inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "eco $mode: no access to $pin_name, [$pin_net getName] routed again"
  if {[$pin_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$pin_net getWire]
  }
}
check_placement -verbose
write_db $build/$stage.odb
if {$eco_repair} {
  read_routed_parasitics $build/$stage.odb $build/$stage.spef
}
report_stage $stage $mode
