set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its delays carry twice the usual
# derate. Its setup and hold times are both raised by 10%, which for hold
# takes an early factor above one.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

set clk_period [get_property [get_clocks clk] period]

# resets
# rst_n and presetn assert at any time and are released through their own
# synchronizers, so no recovery check is made against either clock. One clk
# period from the outside launch bounds both nets in its place.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Removal is not checked at the raw resets because the second synchronizer
# stage absorbs a release close to the edge.
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The crossings start at registers. A port timed against both clocks
# (scan_en in shift mode) thus keeps its setup and hold checks against each
# clock at every register, instead of falling under these exceptions.
set clk_registers [all_registers -clock [get_clocks clk]]
set pclk_registers [all_registers -clock [get_clocks pclk]]
# clk to pclk carries the acknowledge toggle and the clk reset state into
# synchronizers, and the held read data, which is stable for two pclk cycles
# before it is read. One clk period bounds the skew between these bits.
set_max_delay $clk_period -ignore_clock_latency -from $clk_registers -to [get_clocks pclk]
# pclk to clk carries the request toggle and the pclk reset state into
# synchronizers, and the held address and write data, which are stable while
# the toggle passes two clk stages. One clk period bounds their skew.
set_max_delay $clk_period -ignore_clock_latency -from $pclk_registers -to [get_clocks clk]
# clk and pclk are unrelated, so hold from clk to pclk has no meaning.
set_false_path -hold -from $clk_registers -to [get_clocks pclk]
# clk and pclk are unrelated, so hold from pclk to clk has no meaning.
set_false_path -hold -from $pclk_registers -to [get_clocks clk]
