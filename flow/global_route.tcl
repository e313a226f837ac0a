source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl
source flow/clock_procs.tcl

open_checkpoint_corners 10_timing_repair

# layers
# Nets above the leaf level of each clock tree take M6 and M7 only, and every
# other net M2 to M7. The reserved tracks are obstructions from the rules
# stage, which the router sees as blocked capacity.
set_routing_layers -signal $signal_layers -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# upper clock levels
# Nets that repair put above the leaf level get the clock rule too. The
# router's own clock range misses nets into clock gates, so the tool folder
# holds all of these nets to M6 and M7 by name.
proc hold_upper_clock_nets {} {
  set upper_clock_nets [clock_upper_nets]
  foreach net $upper_clock_nets {
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr clock_spacing -net [$net getName]
    }
  }
  if {[info exists ::env(CLOCK_LAYER_HOOK)]} {
    source $::env(CLOCK_LAYER_HOOK)
  }
}
hold_upper_clock_nets

# long nets
# Beside a reserved track a signal wire on M6 or M7 couples to the array's
# wire there for up to half its capacitance, and the long nets from the
# centre to the edges lost up to 220 ps of setup when those wires switch.
# Nets whose pins span more than 60 um therefore stay on M2 to M5, where
# that coupling is a few percent. The tool folder holds the call.
set long_net_span [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set long_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $long_net_span} {
    lappend long_nets $net
  }
}
if {![info exists ::env(LONG_NET_HOOK)]} {
  stop_flow "LONG_NET_HOOK is not set"
}
source $::env(LONG_NET_HOOK)

# route
global_route -congestion_report_file $pnr_dir/11_global_route_congestion.rpt -verbose

# repair on routed estimates
estimate_parasitics -global_routing
report_corners
repair_design
repair_timing -setup -setup_margin $global_route_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only
apply_padding
detailed_placement
check_placement -verbose
global_connect
hold_upper_clock_nets
global_route -congestion_report_file $pnr_dir/11_global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners
report_design_area
save_checkpoint 11_global_route
