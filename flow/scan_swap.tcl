# Scan flops in place of plain ones, and test enables on the clock gates.
# SDFHx1 has only QN like DFFHQNx1, so the swap keeps the logic. Flops with an asynchronous
# reset (synchronizers, clock controllers) have no scan twin and stay out.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(.*)$} $name -> flavor]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavor]

  # The scan flop has two more pins, so odb can't swap the master in place.
  set instance_name [$inst getName]
  set connections {}
  foreach term {CLK D QN} {
    lappend connections $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
  foreach {term net} $connections {
    [$scan_flop findITerm $term] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

# Clock gates from synthesis get scan_en on SE. The controllers' own gates keep SE low.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]] || [string match u_*clk_occ.* [$inst getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $scan_enable_net
  incr gates
}

set summary [open $reports/scan_swap.txt w]
puts $summary "scan_flops $swapped"
puts $summary "clock_gates_on_scan_enable $gates"
close $summary
