# Test clock balance for shift. Every tree takes tclk through its own controller in shift, and
# paths between domains are timed there like any other. The mclk tree is the deepest, so a
# chain of buffers on the tclk branch of the uclk controller and of the hclk mux brings those
# registers to the mclk registers' mean arrival. Those branches carry only tclk, so the
# functional and capture clocks keep their insertion. Without the chains, shift hold repair
# put 7,600 buffers on the paths between domains, many of them on functional crossings.

proc domain_registers {root_name} {
  set found {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        dict set found [$inst getName] 1
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        lappend pending [[$inst findITerm $output] getNet]
      }
    }
  }
  return $found
}

proc mean_tclk_latency {registers} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] tclk] {
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  if {$count == 0} {
    error "shift_balance: no registers timed on tclk"
  }
  return [expr {$sum / $count * 1e12}]
}

# The input pin of a controller cell whose net comes from the tclk pin through buffers
proc tclk_input {inst_name} {
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        if {[[lindex [$net getBTerms] 0] getName] eq "tclk"} {
          return $iterm
        }
        break
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
  }
  error "shift_balance: no tclk input on $inst_name"
}

estimate_parasitics -placement
set registers {}
foreach domain {mclk uclk hclk} {
  dict set registers $domain [domain_registers ${domain}_root]
  dict set means $domain [mean_tclk_latency [dict get $registers $domain]]
}
puts [format "shift_balance: mean tclk arrival before, mclk %.0f uclk %.0f hclk %.0f ps" \
  [dict get $means mclk] [dict get $means uclk] [dict get $means hclk]]

set delay_master [[ord::get_db] findMaster $shift_delay_buffer]

proc build_chain {domain pin source count} {
  global block delay_master
  lassign [[$pin getInst] getLocation] x y
  $pin disconnect
  set net $source
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master ${domain}_shift_delay$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${domain}_shift_delay_net$index]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $pin connect $net
}

proc remove_chain {domain pin source count} {
  global block
  $pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_destroy [$block findInst ${domain}_shift_delay$index]
    odb::dbNet_destroy [$block findNet ${domain}_shift_delay_net$index]
  }
  $pin connect $source
}

proc measure_means {label} {
  global registers means
  estimate_parasitics -placement
  foreach domain {mclk uclk hclk} {
    dict set means $domain [mean_tclk_latency [dict get $registers $domain]]
  }
  puts [format "shift_balance: mean tclk arrival %s, mclk %.0f uclk %.0f hclk %.0f ps" $label \
    [dict get $means mclk] [dict get $means uclk] [dict get $means hclk]]
}

# The first chain takes an assumed delay a buffer. Its measured delay then sets the length of
# the second, since the first buffer's delay depends on the slew that it receives.
set chains {}
foreach {domain branch} {uclk u_uclk_occ.u_test_or hclk u_hclk_mux.u_mux} {
  set gap [expr {[dict get $means mclk] - [dict get $means $domain]}]
  set count [expr {max(0, int(round($gap / $shift_delay_buffer_ps)))}]
  set pin [tclk_input $branch]
  set source [$pin getNet]
  if {$count > 0} {
    build_chain $domain $pin $source $count
  }
  dict set chains $domain [list $pin $source $count $gap [dict get $means $domain]]
  puts "shift_balance: $count buffers on the tclk branch of $branch"
}
global_connect
detailed_placement
measure_means "with the first chains"

set rebuilt 0
dict for {domain chain} $chains {
  lassign $chain pin source count gap before
  if {$count == 0} {
    continue
  }
  set each [expr {([dict get $means $domain] - $before) / $count}]
  if {$each <= 0} {
    error "shift_balance: the chain on $domain added no delay"
  }
  set wanted [expr {max(0, int(round($gap / $each)))}]
  puts [format "shift_balance: %s buffers take %.1f ps each, %d wanted" $domain $each $wanted]
  if {$wanted != $count} {
    remove_chain $domain $pin $source $count
    if {$wanted > 0} {
      build_chain $domain $pin $source $wanted
    }
    set rebuilt 1
  }
}
if {$rebuilt} {
  global_connect
  detailed_placement
  measure_means "with the second chains"
}
