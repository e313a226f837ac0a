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

# route
global_route -congestion_report_file $pnr_dir/11_global_route_congestion.rpt -verbose

# repair on routed estimates
estimate_parasitics -global_routing
report_corners
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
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
