# Parasitics of a routed database into SPEF, in a session that writes no database
source flow/common.tcl
read_physical_views
read_db $::env(EXTRACT_DB)
set tech [ord::get_db_tech]

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "extract_spef: $::env(EXTRACT_DB) holds no routed net"
}

# The rules and the technology LEF give the cuts no resistance, so they take the kit's own
# estimates, which are in kilohms.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $channel]]
close $channel
if {[llength $cuts] != 24} {
  error "extract_spef: expected the resistance of V1 to V8 in the kit's RC settings"
}
foreach {line layer kilohms} $cuts {
  [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).tmp
if {[catch {exec grep -c {^\*D_NET} $::env(EXTRACT_SPEF).tmp} nets] || $nets == 0} {
  error "extract_spef: no net in $::env(EXTRACT_SPEF).tmp"
}
file rename -force $::env(EXTRACT_SPEF).tmp $::env(EXTRACT_SPEF)
puts "extract_spef: $nets nets of $routed routed in $::env(EXTRACT_SPEF)"
