create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# clk ports, chains 0 to 6 and scan entry
set clk_inputs [get_ports -filter "direction == input" {proc_* mesh_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports -filter "direction == output" {proc_* mesh_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 5000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 5000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# pclk ports and chain 7
set pclk_inputs [get_ports -filter "direction == input" {apb_* scan_in[7]}]
set pclk_outputs [get_ports -filter "direction == output" {apb_* scan_out[7]}]
set_input_delay {*}$apb_outside -max 5000 $pclk_inputs
set_input_delay {*}$apb_outside -min 0 $pclk_inputs
set_output_delay {*}$apb_outside -max 5000 $pclk_outputs
set_output_delay {*}$apb_outside -min 0 $pclk_outputs

# scan_en also reaches the pclk chain
set_input_delay {*}$apb_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

# resets
set_input_delay {*}$outside -max 5000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 5000 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
