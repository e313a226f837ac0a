source flow/settings.tcl
source flow/procs.tcl
source flow/clock_procs.tcl

open_checkpoint 8_detail_place
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# clock wires
# Upper levels run on M6 and M7 and leaf nets on M2 to M4, so the estimate
# takes M5, which lies between them, in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock M6-M7

# SRAM clock pins
# The tree builder would give the macros a tree of their own, balanced
# apart from the registers, so their clock pins are taken off the clock
# and hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [macro_instances] {
  set iterm [$inst findITerm $sram_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    stop_flow "[$inst getName]/$sram_clock_pin is not connected"
  }
  lappend sram_clock_pins $iterm
  $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# tree
# Clock cells are LVT. The tool folder may add its own bounds on skew and
# slew, which the tree builder's standard options do not have.
set tree_options {}
if {[info exists ::env(CTS_TOOL_OPTIONS)]} {
  set tree_options $::env(CTS_TOOL_OPTIONS)
}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -apply_ndr none \
  {*}$tree_options

# clock port buffer
# The port's own driver sits at the pin and the tree's root near the centre,
# so the long net between them was driven weakly, and the array's wires over
# it moved the whole tree by 46 ps. A strong buffer at the pin drives that
# net instead.
set clock_port_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set clk_bterm [$block findBTerm clk]
set clk_port_net [$clk_bterm getNet]
set clk_trunk [odb::dbNet_create $block clk_trunk]
$clk_trunk setSigType CLOCK
foreach iterm [$clk_port_net getITerms] {
  $iterm disconnect
  $iterm connect $clk_trunk
}
set clk_port_buffer [odb::dbInst_create $block $clock_port_buffer_master clk_port_buffer]
[$clk_port_buffer findITerm A] connect $clk_port_net
[$clk_port_buffer findITerm Y] connect $clk_trunk
set pin_box [$clk_bterm getBBox]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
$clk_port_buffer setLocation \
  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$clock_port_buffer_master getWidth] / 2}] [$core yMin]
$clk_port_buffer setPlacementStatus PLACED
puts "cts: clk_port_buffer drives clk_trunk from the clk pin"

# SRAM clock buffers
# The read-data registers beside each macro sit behind clock gates, so the
# nearest ungated leaf buffer can be 40 um away. Each macro therefore gets a
# buffer of its own at its clock pin, fed from the first net above the leaf
# level on the way up from the nearest ungated leaf buffer.
set clk_nets [clock_nets clk]
set leaf_drivers [ungated_leaf_drivers clk]
if {[llength $leaf_drivers] == 0} {
  stop_flow "no ungated leaf buffer on clk"
}
set sram_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffer_gap [expr {2 * $dbu}]
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach inst $leaf_drivers {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set feed [[[$best findITerm A] getNet] getName]
  while {[lindex [dict get $clk_nets $feed] 1] eq "leaf"} {
    set driver [[[dict get $clk_nets $feed] 0] getFirstOutput]
    set feed [[[[$driver getInst] findITerm A] getNet] getName]
  }
  set macro [$iterm getInst]
  set macro_box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    set buffer_x [expr {[$macro_box xMax] + $buffer_gap}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - $buffer_gap - [$sram_buffer_master getWidth]}]
  }
  regexp $bank_pattern [$macro getName] -> bank
  set name sram_clock_buffer_$bank
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set net [odb::dbNet_create $block sram_clock_$bank]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $feed]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s driven by %s from %s" [$macro getName] $sram_clock_pin $name $feed]
}

# rules on the upper levels
# Extra spacing, not width, keeps a clock wire on its own track and clear of
# the reserved tracks beside it.
set clock_ndr clock_spacing
create_ndr -name $clock_ndr -spacing {M6 *2 M7 *2}
set upper [clock_upper_nets]
foreach net $upper {
  assign_ndr -ndr $clock_ndr -net [$net getName]
}
puts "cts: [llength $upper] clock nets above the leaf level get $clock_ndr"

# timing with the built tree
set ::clock_tree_built 1
read_func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# spare flip-flops
# They joined the tree as sinks of an ungated clk leaf; from here on no
# repair may resize, move or remove them.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_g*_sdff_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flip-flops marked dont_touch"

apply_padding
detailed_placement
check_placement -verbose
global_connect
save_checkpoint 9_cts
