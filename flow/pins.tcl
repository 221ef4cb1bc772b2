# Pins by interface
set north_ports {mesh_* uclk_rst_n}
set south_ports {dfi_* mclk_rst_n}
set west_ports {ahb_* err_irq scan_* test_* hclk hclk_rst_n tclk}

# Every port has an edge, and the east edge has none
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {mclk uclk}} {
    continue
  }
  set found 0
  foreach pattern [concat $north_ports $south_ports $west_ports] {
    if {[string match $pattern $name]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "pins: no edge for $name"
  }
}

# Clock pins at the middle of their edges
set die_middle [expr {$die_width / 2.0}]
place_pin -pin_name mclk -layer M5 -location [list $die_middle 0] -pin_size {0.048 0.5}
place_pin -pin_name uclk -layer M5 -location [list $die_middle $die_height] -pin_size {0.048 0.5}

set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:*
set_io_pin_constraint -pin_names [get_ports $south_ports] -region bottom:*
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude right:* {*}$pin_placement_options
