# doradito, functional mode (ps, fF)
set constraints_dir [file dirname [info script]]

# mclk
set mclk_period 1111
create_clock -name mclk -period $mclk_period [get_ports mclk]
set_clock_uncertainty -setup 35 [get_clocks mclk]
set_clock_uncertainty -hold 10 [get_clocks mclk]

# uclk
set uclk_period 909
create_clock -name uclk -period $uclk_period [get_ports uclk]
set_clock_uncertainty -setup 30 [get_clocks uclk]
set_clock_uncertainty -hold 10 [get_clocks uclk]

# hclk
set hclk_period 4000
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Mode: every root mux selects its functional clock and the scan muxes their D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# tclk is stopped in functional operation, and test_mode holds the controllers' tclk flops in reset.
set_case_analysis 0 [get_ports tclk]

source [file join $constraints_dir environment.tcl]
source /opt/signoff/sdc.tcl

# Mesh port, north edge
set uclk_reference [at_mean_arrival uclk]
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$uclk_reference -max 400 $mesh_inputs
set_input_delay {*}$uclk_reference -min 0 $mesh_inputs
set_output_delay {*}$uclk_reference -max 450 $mesh_outputs
set_output_delay {*}$uclk_reference -min 0 $mesh_outputs

# PHY, south edge
set mclk_reference [at_mean_arrival mclk]
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$mclk_reference -max 390 $dfi_inputs
set_input_delay {*}$mclk_reference -min 0 $dfi_inputs
set_output_delay {*}$mclk_reference -max 440 $dfi_outputs
set_output_delay {*}$mclk_reference -min 0 $dfi_outputs

# AHB-Lite and interrupt, west edge
set hclk_reference [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp err_irq}]
set_input_delay {*}$hclk_reference -max [expr {$hclk_period / 2.0}] $ahb_inputs
set_input_delay {*}$hclk_reference -min 0 $ahb_inputs
set_output_delay {*}$hclk_reference -max [expr {$hclk_period / 2.0}] $ahb_outputs
set_output_delay {*}$hclk_reference -min 0 $ahb_outputs

# Scan ports, timed on the clock of their chain
foreach {domain period} [list mclk $mclk_period uclk $uclk_period hclk $hclk_period] {
  set reference [at_mean_arrival $domain]
  set_input_delay {*}$reference -max [expr {$period / 2.0}] $scan_inputs($domain)
  set_input_delay {*}$reference -min 0 $scan_inputs($domain)
  set_output_delay {*}$reference -max [expr {$period / 2.0}] $scan_outputs($domain)
  set_output_delay {*}$reference -min 0 $scan_outputs($domain)
}

# Reset pins assert asynchronously and are released through the reset synchronizers, so only
# the wire to each synchronizer's clear pins is bounded: mclk local reset.
set_max_delay $mclk_period -ignore_clock_latency -from [get_ports mclk_rst_n] -to [get_pins u_mclk_local_rst.*/RESETN]
set_false_path -hold -from [get_ports mclk_rst_n] -to [get_pins u_mclk_local_rst.*/RESETN]

# Transaction reset, either pin into both the mclk and the uclk synchronizer
set_max_delay $uclk_period -ignore_clock_latency -from [get_ports {mclk_rst_n uclk_rst_n}] -to [get_pins {u_mclk_tx_rst.*/RESETN u_uclk_tx_rst.*/RESETN}]
set_false_path -hold -from [get_ports {mclk_rst_n uclk_rst_n}] -to [get_pins {u_mclk_tx_rst.*/RESETN u_uclk_tx_rst.*/RESETN}]

# uclk link reset, asynchronous pin into its synchronizer
set_max_delay $uclk_period -ignore_clock_latency -from [get_ports uclk_rst_n] -to [get_pins u_uclk_link_rst.*/RESETN]
set_false_path -hold -from [get_ports uclk_rst_n] -to [get_pins u_uclk_link_rst.*/RESETN]

# hclk reset, asynchronous pin into its synchronizer
set_max_delay $mclk_period -ignore_clock_latency -from [get_ports hclk_rst_n] -to [get_pins u_hclk_rst.*/RESETN]
set_false_path -hold -from [get_ports hclk_rst_n] -to [get_pins u_hclk_rst.*/RESETN]

# test_double_pulse is static in every mode and only reaches the controllers' pulse counters,
# which test_mode holds in reset here.
set_max_delay $uclk_period -ignore_clock_latency -from [get_ports test_double_pulse]
set_false_path -hold -from [get_ports test_double_pulse]

# Crossings
set register_clock hclk
source [file join $constraints_dir crossings.tcl]
