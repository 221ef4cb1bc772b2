# Timing of one mode at the slow corner on a saved database
source flow/common.tcl
set mode $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)
load_stage $build/$stage.odb
read_mode $mode
set_wire_parasitics
estimate_parasitics -placement

set prefix $reports/${stage}_$mode
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

# Worst and total negative slack by path group: one per clock, plus the crossings bounded
# by set_max_delay ("path delay") and the recovery checks ("asynchronous")
proc group_slacks {args} {
  sta::redirect_string_begin
  report_checks -path_delay max -format end -endpoint_path_count 1 -digits 1 {*}$args
  set text [sta::redirect_string_end]
  set slacks {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^max_delay/setup group (.*)$} $line -> group]} {
      continue
    }
    if {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      dict lappend slacks $group $slack
    }
  }
  return $slacks
}

set worst [group_slacks -group_path_count 1]
set failing [group_slacks -group_path_count 1000000 -slack_max 0]
set summary [open $prefix.summary w]
dict for {group slacks} $worst {
  set total 0.0
  set count 0
  if {[dict exists $failing $group]} {
    foreach slack [dict get $failing $group] {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  puts $summary [format "%s {%s} setup_wns_ps %.1f setup_tns_ps %.1f failing_endpoints %d" \
    $mode $group [lindex $slacks 0] $total $count]
}
close $summary
