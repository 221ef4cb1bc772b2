# ECO on the routed database, one mode per session: extracted timing, repair of what fails,
# and the route of the nets that the repair touched
source flow/backend.tcl
# ECO_THREADS sets the thread count of the session and of its detailed route
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}

# Detailed route of the database that an ECO session hands over, in a session of its own
if {[info exists ::env(ECO_ROUTE_DB)]} {
  read_physical_views
  read_db $::env(ECO_ROUTE_DB)
  set_layers
  detailed_route -droute_end_iter $route_iterations -output_drc $::env(ECO_ROUTE_DRC) -verbose 1
  write_db $::env(ECO_ROUTED_DB)
  exit
}

# func runs twice. The second round repairs from the parasitics of the first round's own route:
# on the first placement with spares the first round's estimate said +4.6 ps and its route
# ended at -13.6 ps, because a net that it routes again in full (a 40-load net of which one load
# was resized) came out longer than its global route.
set mode $::env(ECO_MODE)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set inputs {func,1 5_route func,2 6_1_eco_func capture,1 6_1_eco_func_2 shift,1 6_2_eco_capture}
set outputs {func,1 6_1_eco_func func,2 6_1_eco_func_2 capture,1 6_2_eco_capture shift,1 6_eco}
set stage [dict get $outputs $mode,$round]
load_backend_stage $build/[dict get $inputs $mode,$round].odb
set block [ord::get_db_block]
set_layers
set_wire_parasitics
set input_db $build/[dict get $inputs $mode,$round].odb
read_routed_parasitics $input_db $build/${stage}_before.spef

# The constraints come after the extracted parasitics, because the port budgets take their
# reference register at the mean clock arrival when they are read. Read before, with wire
# estimates, the shift mode's reference was 30 ps later than sign-off's, and this session missed
# a hold miss of 15.9 ps at scan_in[15].
set ::clock_tree_built 1
read_mode $mode
report_stage ${stage}_before $mode

# Worst slacks over both corners
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts "eco $mode: worst setup [sta::format_time $setup_slack 1] ps, worst hold [sta::format_time $hold_slack 1] ps before repair"

# Slews over the limit with the extracted wires, test pins free as in the tree stage
set slew_violations [sta::max_slew_violation_count]
puts "eco $mode: $slew_violations pins over their slew limit before repair"

# A threshold swap changes only the implant layers of the cell, so a swapped cell keeps its wires.
proc footprint {inst} {
  return [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]
}

# Nets whose pins the repair changed: every net of an added or removed cell, and the nets that a
# kept cell left or joined, as when a buffer takes over some loads. A kept cell's other nets,
# its clock among them, keep their wires. Names are given without escapes, as the extracted
# parasitics name them.
proc rewired_nets {block before} {
  set rewired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    if {[dict exists $before $name]} {
      set old [lindex [dict get $before $name] 3]
      if {$old eq $nets} {
        continue
      }
      set changed {}
      foreach net_name $nets {
        if {$net_name ni $old} {
          lappend changed $net_name
        }
      }
      foreach net_name $old {
        if {$net_name ni $nets} {
          lappend changed $net_name
        }
      }
      set nets $changed
    }
    foreach net_name $nets {
      dict set rewired [string map {\\ {}} $net_name] 1
    }
  }
  dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach net_name [lindex $state 3] {
        dict set rewired [string map {\\ {}} $net_name] 1
      }
    }
  }
  return $rewired
}

# A copy of a SPEF file without the nets named in the dict
proc write_spef_without {spef_in spef_out dropped} {
  set in [open $spef_in r]
  set out [open $spef_out w]
  fconfigure $in -buffersize 1048576
  fconfigure $out -buffersize 1048576
  set in_name_map 0
  set skip 0
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set in_name_map 0
      if {[info exists drop_index([lindex [split $line " "] 1])]} {
        set skip 1
        continue
      }
    } elseif {$line eq "*NAME_MAP"} {
      set in_name_map 1
    } elseif {$in_name_map && [regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
      if {[dict exists $dropped [string map {\\ {}} $name]]} {
        set drop_index($index) 1
      }
    } elseif {[string match {\*PORTS*} $line]} {
      set in_name_map 0
    }
    puts $out $line
  }
  close $in
  close $out
}

# Loads of a net split into clusters of at most max_loads pins, halving the longer side of the
# cluster's bounding box at its median pin until every cluster is small enough. Each element is
# {pin_name x y}, in microns.
proc split_clusters {pins max_loads} {
  if {[llength $pins] <= $max_loads} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  # Ties on the coordinate are broken by name, so the split does not depend on database order.
  set sorted [lsort -real -index $index [lsort -index 0 $pins]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_clusters [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
    [split_clusters [lrange $sorted $half end] $max_loads]]
}

# Nets whose loads the extracted wires put over the threshold. repair_design finds such a net
# from the extracted slews but judges its buffering by wire estimates. On the layout of 2db7e0e
# it cut net15889 (50 scan enables, 322 ps) with one BUFx16f, and the 44 clock gates behind it
# then routed at 323 ps against the limit of 320. Here every load goes to a cluster, and each
# cluster gets a buffer at its centre, so the driver sees only the buffers.
proc split_slow_nets {threshold_ps min_loads max_loads buffer_cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach net [$block getNets] {
    # The spares' tie nets are dont_touch and stay unbuffered.
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] <= $min_loads} {
      continue
    }
    set loads {}
    set worst 0.0
    foreach iterm $iterms {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [$iterm getName]
      set pin [get_pins $name]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
      set box [$iterm getBBox]
      lappend loads [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {$worst > $threshold_ps && [llength $loads] > $max_loads} {
      lappend slow [list [$net getName] $worst $loads]
    }
  }
  set count 0
  foreach entry [lsort -index 0 $slow] {
    lassign $entry net_name worst loads
    set clusters [split_clusters $loads $max_loads]
    puts "split_slow_nets: $net_name, [llength $loads] loads at up to [format %.1f $worst] ps,\
      [llength $clusters] buffers"
    foreach cluster $clusters {
      set x 0.0
      set y 0.0
      foreach pin $cluster {
        set x [expr {$x + [lindex $pin 1] / [llength $cluster]}]
        set y [expr {$y + [lindex $pin 2] / [llength $cluster]}]
      }
      incr count
      # Pins are found one by one: a list of escaped names would be quoted again.
      set load_pins {}
      foreach pin $cluster {
        lappend load_pins [get_pins [lindex $pin 0]]
      }
      # The buffer goes to the cluster's centre, and is legalized with the other new cells
      insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $load_pins \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      set buffer [[[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getFirstOutput] getInst]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
    }
  }
  return $count
}

# ECO_REPAIR=0 passes the routed database through unchanged
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 1}]
if {$eco_repair && ($setup_slack < 0 || $hold_slack < 0 || $slew_violations > 0)} {
  # Cell state before the repair, to find what it moved, resized, added or removed
  set before {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set before [$inst getName] [list [footprint $inst] [$inst getLocation] \
      [[$inst getMaster] getName] $nets]
  }

  dict for {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # The repair judges a move on a net by a tree built from the net's wire, or else from the
  # global router's route of it. A session opened on a routed database gives the router no route
  # for a routed net, so where the wire does not serve, the tree holds the driver alone and the
  # repair stops with RSZ-0074 ("found route to 1 pins, expected 50" for net6692 on 5_route.odb
  # of 1.1, with buffer removal alone at a 40 ps margin; "1 pins, expected 3" for net5846 on the
  # east-edge trial's). The wires are therefore held aside while the global router routes every
  # net, so the router holds a route for each; the same trial then repaired all 732 endpoints
  # without the stop. They stay aside through the repair and the incremental route: the router
  # destroys the wire of every net that it routes again, and with a route for every net it did so
  # on each net of a threshold-swapped cell during the repair (1,212 nets, 11 of them clock nets,
  # where 243 were to be routed, in the func session of the first placement with spares).
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      dict set held [$net getName] $wire
    }
  }
  global_route -congestion_iterations 50 -allow_congestion
  # Nets that the repair makes or changes are timed from their global routes; every other net
  # keeps its extracted parasitics, read again over the estimate. Without the estimate such a
  # net had none (EST-0027, pin loads alone): a clone that the repair made of a BUFx12f took 15
  # of its 50 loads and timed at 142.7 ps once routed, and the func session that the repair had
  # left at +5.3 ps ended at -39.8 ps (first placement with spares).
  estimate_parasitics -global_routing
  read_spef_corners $build/${stage}_before.spef
  puts "eco $mode: [dict size $held] routed nets given a global route for the repair, worst setup\
    [sta::format_time [sta::worst_slack_cmd max] 1] ps with the extracted parasitics read again"
  global_route -start_incremental

  # Slews and loads with the test pins free, as repair_design_test_free does, but without its
  # fanout bound. The routed layout keeps the fanout that placement gave it: with the bound, the
  # repair buffered 885 nets with 1,803 buffers, and the setup repair after it started from
  # -129.0 ps instead of -68.8 ps.
  # The margin covers the route of the nets that the repair splits, as at global route. New
  # scan-enable nets of 54 to 61 loads routed 12% over their estimate at a margin of 5 (340 ps)
  # and 21% over at 15 (329 ps).
  if {$slew_violations > 0 && $mode eq "func"} {
    set test_pins [get_ports {scan_en test_mode}]
    unset_case_analysis $test_pins
    # Nets within a tenth of the cells' limit of 320 ps are split first, while every net still
    # has its extracted wires. A net that repair_design makes has none until it is routed.
    # insert_buffer legalizes each new buffer at once, and a legalizer never set up in this
    # session stops on a division by zero (SIGFPE in Opendp::pointOffMacro, first layout of
    # the fixed RTL). A legalization with every cell locked sets it up and moves nothing.
    set fixed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
      }
    }
    detailed_placement
    foreach inst $fixed {
      $inst setPlacementStatus PLACED
    }
    set split_buffers [split_slow_nets 288 12 12 BUFx4f_ASAP7_75t_R eco_split]
    puts "eco $mode: $split_buffers buffers split the loads of slow nets"
    repair_design -slew_margin 25 -cap_margin 25
    set_case_analysis 0 $test_pins
  }

  # Setup paths are the same in func and capture, so capture repairs none. Shift has paths of
  # its own, scan_en to the SE pins through its repeater chain. The effort is bounded: an
  # unbounded one after the tree did not finish its first pass in 25 minutes.
  if {$setup_slack < 0 && $mode ne "capture"} {
    set eco_setup_passes 5
    set eco_setup_tns_percent 5
    # The margin covers the hold buffers and the route that follow. Repaired to +0.9 ps, the
    # worst endpoint of the func session of 9a5e280 routed at -0.5 ps.
    # The repair times every net that it touches from its global route, even a net whose wire
    # it keeps, and a long net's estimate can be short of its extraction: on the first layout of
    # the fixed RTL the 40-load net of place6921 timed 15 ps faster once a cell on it was resized,
    # so the repair reported +5.6 ps where the extracted wires read -4.2 ps. A second call sees
    # the same estimates and stops at the same point. After each call the extracted parasitics
    # are therefore read again for every net whose pins the repair kept, and the next call's
    # margin grows by the gap between the repair's own figure and that reading.
    set eco_setup_target 3e-12
    set setup_margin 5
    set spef_kept $build/${stage}_kept.spef
    for {set pass 1} {$pass <= 4} {incr pass} {
      repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -max_passes $eco_setup_passes -repair_tns $eco_setup_tns_percent
      set estimated_slack [sta::worst_slack_cmd max]
      set rewired [rewired_nets $block $before]
      write_spef_without $build/${stage}_before.spef $spef_kept $rewired
      read_spef_corners $spef_kept
      set pass_slack [sta::worst_slack_cmd max]
      puts "eco $mode: setup pass $pass at a margin of $setup_margin ps, worst setup\
        [sta::format_time $estimated_slack 1] ps as repaired and [sta::format_time $pass_slack 1] ps\
        with the extracted parasitics read again ([dict size $rewired] rewired nets estimated)"
      if {$pass_slack >= $eco_setup_target} {
        break
      }
      set gap [sta::format_time [expr {$estimated_slack - $pass_slack}] 1]
      set setup_margin [expr {max($setup_margin, ceil(5 + $gap))}]
    }
    file delete $spef_kept
  }
  # A margin of 2 ps left two scan-in paths at -1.2 ps once the shift session's 56 nets were
  # routed on the layout of 2db7e0e.
  repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 10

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
  set added 0
  set changed 0
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [footprint $inst] [$inst getLocation]]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lrange [dict get $before $name] 0 1] eq $now} {
      if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} {
        lappend swapped $inst
      }
      continue
    } else {
      incr changed
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # A removed buffer leaves its loads on its input net.
  set removed 0
  dict for {name state} $before {
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    incr removed
    foreach net_name [lindex $state 3] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set touched $net_name $net
      }
    }
  }
  puts "eco $mode: $added cells added, $removed removed, $changed resized or moved,\
    [llength $swapped] threshold swaps, [dict size $touched] nets rerouted"
  # The touched nets' wires are dropped; the others return once the incremental route has ended.
  dict for {name wire} $held {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      odb::dbWire_destroy $wire
      dict unset held $name
    } elseif {[dict exists $touched $name]} {
      $wire attach $net
      odb::dbWire_destroy $wire
      dict unset held $name
    }
  }
  global_connect
  # The first ECO's incremental route ended with GRT-0116 on a few crowded tiles. The detailed
  # router resolves what the guides leave congested, so the guides are kept.
  global_route -end_incremental -allow_congestion
  dict for {name wire} $held {
    $wire attach [$block findNet $name]
  }
} else {
  puts "eco $mode: nothing to repair"
}

check_placement -verbose

proc count_unrouted {} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  return $unrouted
}

# A point of a cell pin in the block's coordinates, from the cell's own
proc cell_point {inst x y} {
  lassign [$inst getOrigin] origin_x origin_y
  switch [$inst getOrient] {
    R0 {return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]}
    MX {return [list [expr {$origin_x + $x}] [expr {$origin_y - $y}]]}
    MY {return [list [expr {$origin_x - $x}] [expr {$origin_y + $y}]]}
    R180 {return [list [expr {$origin_x - $x}] [expr {$origin_y - $y}]]}
    default {error "cell_point: orientation [$inst getOrient] of [$inst getName]"}
  }
}

# The detailed router cuts the die into workers along the global-route grid. In an incremental
# route it takes a pin into a worker when a wire of the pin's net ends inside the worker's box on
# the pin's metal, and then needs one of the pin's access points inside that box, or it stops
# with DRT-1231. A routed wire that ends on a grid line over a pin that crosses the line, while
# the pin's access point lies off the line, meets the first condition in the worker on the wire's
# side and can fail the second. In the release run of 1.1 the three pins that stopped the func
# session's route, in iterations whose workers start on those lines, were of this kind, and 76
# pins of 5_route.odb were. Each such net loses its wire and is routed again with the changed
# nets, so the route does not stop on it. Returns a dict from net name to pin name.
proc worker_edge_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "worker_edge_pins: the database has no global-route grid"
  }
  foreach x [$grid getGridX] {
    set line_x($x) 1
  }
  foreach y [$grid getGridY] {
    set line_y($y) 1
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set points {}
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {[info exists line_x($x)] || [info exists line_y($y)]} {
          lappend points [list $x $y [[$decoder getLayer] getName]]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set access {}
      foreach point [$iterm getPrefAccessPoints] {
        lappend access [cell_point $inst {*}[$point getPoint]]
      }
      if {[llength $access] == 0} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          lassign [cell_point $inst [$box xMin] [$box yMin]] ax ay
          lassign [cell_point $inst [$box xMax] [$box yMax]] bx by
          set x0 [expr {min($ax, $bx)}]
          set x1 [expr {max($ax, $bx)}]
          set y0 [expr {min($ay, $by)}]
          set y1 [expr {max($ay, $by)}]
          foreach point $points {
            lassign $point x y layer_name
            if {$layer_name ne [$layer getName] || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
              continue
            }
            set off_line 0
            foreach ap $access {
              if {([info exists line_x($x)] && $x0 < $x && $x < $x1 && [lindex $ap 0] != $x) ||
                  ([info exists line_y($y)] && $y0 < $y && $y < $y1 && [lindex $ap 1] != $y)} {
                set off_line 1
              }
            }
            if {$off_line} {
              dict set found [$net getName] [$iterm getName]
            }
          }
        }
      }
    }
  }
  return $found
}

set unrouted [count_unrouted]
if {$unrouted > 0} {
  set edge_pins [worker_edge_pins]
  dict for {name pin_name} $edge_pins {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  puts "eco $mode: [dict size $edge_pins] nets whose wire ends on a router worker's edge over a pin\
    routed again (first: [lrange [dict values $edge_pins] 0 2])"
  set unrouted [count_unrouted]
}
puts "eco $mode: $unrouted nets to route"

# Each session routes its own changes, so the next one extracts finished wires. The router keeps
# its own copy of the design from one detailed_route to the next, so every attempt is a new
# session that reads the database written here.
# The router can stop on a pin that it finds no access to (DRT-1231), on a register that the
# repair did not touch. The nets of the pins named lose their wires, keep their guides, and the
# route starts again.
set route_attempts 5
set route_input $build/${stage}_unrouted.odb
set route_log ""
file mkdir $build/logs
for {set attempt 1} {$unrouted > 0} {incr attempt} {
  write_db $route_input
  set log $build/logs/${stage}_route_$attempt.log
  set start [clock seconds]
  set failed [catch {exec env ECO_ROUTE_DB=$route_input ECO_ROUTED_DB=$build/$stage.odb \
      ECO_ROUTE_DRC=$reports/${stage}_drc.rpt openroad -exit -no_init -no_splash flow/eco.tcl \
      > $log 2>@1}]
  set channel [open $log]
  set route_log [read $channel]
  close $channel
  set sizes [regexp -all -inline {(?:memory|peak) = ([0-9.]+)} $route_log]
  set peaks [lmap {line megabytes} $sizes {set megabytes}]
  puts "eco $mode: route attempt $attempt [expr {$failed ? "stopped" : "ended"}] after\
    [expr {[clock seconds] - $start}] s, peak [tcl::mathfunc::max 0 {*}$peaks] MB, log in $log"
  if {!$failed} {
    break
  }

  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0 || $attempt == $route_attempts} {
    error "eco $mode: detailed route failed, see $log"
  }
  set stale {}
  foreach {line pin_name} $pins {
    set slash [string last / $pin_name]
    set owner [string range $pin_name 0 [expr {$slash - 1}]]
    set terminal [string range $pin_name [expr {$slash + 1}] end]
    if {$owner eq "PIN"} {
      set pin [$block findBTerm $terminal]
    } else {
      set pin_inst [$block findInst $owner]
      set pin [expr {$pin_inst eq "NULL" ? "NULL" : [$pin_inst findITerm $terminal]}]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "eco $mode: detailed route found no access to $pin_name, a pin not in the database"
    }
    dict set stale [[$pin getNet] getName] [list [$pin getNet] $pin_name]
  }
  dict for {name entry} $stale {
    lassign $entry net pin_name
    if {[$net getWire] eq "NULL"} {
      error "eco $mode: detailed route found no access to $pin_name, whose net $name had no wire"
    }
    puts "eco $mode: no access to $pin_name, $name routed again"
    odb::dbWire_destroy [$net getWire]
  }
}
if {$unrouted == 0} {
  write_db $build/$stage.odb
}
if {$eco_repair} {
  read_routed_parasitics $build/$stage.odb $build/$stage.spef
}
report_stage $stage $mode
puts "eco $mode: worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold\
  [sta::format_time [sta::worst_slack_cmd min] 1] ps, [sta::max_slew_violation_count] pins over\
  their slew limit at the end"

# The router ends after its last pass whatever is left, so leftover violations fail the stage.
set violations [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $route_log] end]
if {$violations ne "" && $violations > 0} {
  error "eco $mode: $violations routing violations left, see $reports/${stage}_drc.rpt"
}
