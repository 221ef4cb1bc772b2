# Boundary and variation, shared by every mode (ps, fF)

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro models are typical only, so their delays carry twice the derate.
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Scan ports by chain domain
source [file join [file dirname [info script]] scan_chains.tcl]
foreach {domain range} $scan_chain_domains {
  set scan_inputs($domain) {}
  set scan_outputs($domain) {}
  for {set chain [lindex $range 0]} {$chain <= [lindex $range 1]} {incr chain} {
    lappend scan_inputs($domain) [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs($domain) [get_ports "scan_out\[$chain\]"]
  }
}
