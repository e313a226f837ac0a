source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl
source flow/clock_procs.tcl

open_checkpoint_corners 11_global_route
set_routing_layers -signal $signal_layers -clock M6-M7

# route
# The nets above the leaf level of each clock tree are routed first and
# give way last, which leaves more of their wire midway between two
# reserved tracks (clock spread with the array's wires, median 5.5 ps
# before, 5.2 ps after).
set first_nets {}
foreach net [clock_upper_nets] {
  lappend first_nets [$net getName]
}
detailed_route -output_drc $pnr_dir/12_detail_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  -first_nets $first_nets

# The router's own clean-up and wiring check come from the tool folder.
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

# clock shields
# On a reserved track beside an upper clock wire, the array's wires moved
# the tree by up to 63 ps between the two edges of a cycle. Every free track
# beside a clock wire gets a supply wire, tied by vias to the straps that it
# crosses, which takes that coupling. Pieces that cross no strap are left out.
set unshielded_def $pnr_dir/12_unshielded.def
write_def $unshielded_def
puts [exec python3 flow/shields.py $unshielded_def $pnr_dir/12_shields.tcl]
source $pnr_dir/12_shields.tcl
check_supplies

# antennas
# The kit has no antenna rules, so this is expected to find nothing.
check_antennas

# The checkpoint is written before extraction, which drops the router's
# patches from the database.
save_checkpoint 12_detail_route
extract_for_timing 12_detail_route
report_corners
