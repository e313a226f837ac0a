# clk period of the speed grade in ps, 1000 unless the build or sign-off sets it
if {![info exists CLK_PERIOD_PS]} {
  set CLK_PERIOD_PS 1000
  if {[info exists ::env(CLK_PERIOD_PS)]} { set CLK_PERIOD_PS $::env(CLK_PERIOD_PS) }
}
create_clock -name clk -period $CLK_PERIOD_PS [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan shift is off in functional mode. Holding scan_en low times the data pin
# of every scan flop and the enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# processor ports
set proc_inputs [get_ports -filter "direction == input" proc_*]
set proc_outputs [get_ports -filter "direction == output" proc_*]
set_input_delay {*}$outside -max 400 $proc_inputs
set_input_delay {*}$outside -min 0 $proc_inputs
set_output_delay {*}$outside -max 400 $proc_outputs
set_output_delay {*}$outside -min 0 $proc_outputs

# mesh links
# Both ends of a link are this tile at the same grade, so the outside keeps
# 55% of the period, rounded up to a whole ps.
set mesh_budget [expr {int(ceil($CLK_PERIOD_PS * 55 / 100.0))}]
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$outside -max $mesh_budget $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max $mesh_budget $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# apb
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan, chains 0 to 6 on clk and chain 7 on pclk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 400 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max 400 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$apb_outside -max 400 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 400 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 400 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
