# Shared setup for the OpenROAD stages
source flow/settings.tcl
set_thread_count $thread_count

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# The kit's Liberty has output-pin timing groups that OpenSTA only warns about.
suppress_message STA 1212

proc read_slow_corner {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# DFFHQx4 has no scan twin, and the x1p and xp cells are the kit's congestion ban.
proc apply_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
}

proc load_stage {odb} {
  read_physical_views
  read_slow_corner
  read_db $odb
  apply_dont_use
}

# Parasitics estimate
proc set_wire_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The kit estimates clock wires at 51 ohm/um, while the trunks are routed on M5 at 19.
  set_wire_rc -clock -layer M5
}

# Timing mode by its constraint file
proc read_mode {mode} {
  read_sdc constraints/$mode.sdc
}
