# doradito, scan shift (ps, fF)
set constraints_dir [file dirname [info script]]

# tclk reaches every tree through the clock controllers and the hclk mux
set tclk_period 10000
create_clock -name tclk -period $tclk_period [get_ports tclk]
set_clock_uncertainty -setup 300 [get_clocks tclk]
set_clock_uncertainty -hold 10 [get_clocks tclk]

# Mode: every root mux selects its test path and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# The functional clocks are not timed in shift. Their only loads in test mode are the clock
# controllers' pulse counters, which are timed in capture.
set_case_analysis 0 [get_ports {mclk uclk hclk}]

source [file join $constraints_dir environment.tcl]
source /opt/signoff/sdc.tcl

# Every other port is timed on tclk at half its period. This times scan_en to every scan
# enable, clock-gate test enable, controller tclk gate and controller sample flop against
# the one tclk edge, so the controllers see scan_en low only once every flop has left shift.
set tclk_reference [at_mean_arrival tclk]
set shift_inputs [get_ports -filter "direction == input" {mesh_* dfi_* ahb_* scan_* test_double_pulse *_rst_n}]
set shift_outputs [all_outputs]
set_input_delay {*}$tclk_reference -max [expr {$tclk_period / 2.0}] $shift_inputs
set_input_delay {*}$tclk_reference -min 0 $shift_inputs
set_output_delay {*}$tclk_reference -max [expr {$tclk_period / 2.0}] $shift_outputs
set_output_delay {*}$tclk_reference -min 0 $shift_outputs
