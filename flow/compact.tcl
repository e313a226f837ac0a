# outline of the compact derivative, dmr_node_compact
# The SoC's die goal, not the 46% of the requirements, sets the outline: the
# side is a multiple of 1.28 um within the goal, and the utilization target
# is the one that side gives by the specification's formula. The
# specification's section "Compact derivative" derives each value and says
# which sides were tried.

# floorplan
# 157.44 um is the largest side within the goal and the first at which every
# target of the trials closed (trials T10o and T10s); at 154.88 um the
# closest trials missed the hold case by 1.6 ps and the slew of the scan
# enable tree, at 156.16 um power by 0.11 mW.
set die_side_frozen 157.44
set target_utilization 0.510
set edge_band 11.0
set pair_channel 10.0

# spare cells
# The core holds an even number of pitches, so a group stands near every corner.
set spare_pitch 18.0

# repairs before routing
# At the array corner the routing of the array repair's nets took 31 ps from
# its estimate (trial T10c), most on the router's clock-gate enables from the
# mesh inputs, which had 10 ps to 20 ps at SS before routing. The repairs
# after the tree and on the global routes keep more in hand for them.
set placement_setup_margin 25
set global_route_setup_margin 20

# repairs after routing
# The array repair's held routing left pins over the slew limit (trials T10a
# and T10b), and the hold rounds' repair left the scan enable tree's nets,
# under case analysis in func, over it (trial T10c). The hold rounds repair
# slew, capacitance and fanout with a margin of 10% and on port nets under
# case analysis too.
set routed_electrical_repair 1
set routed_electrical_options {-slew_margin 10 -case_ports}
# Six held-routing passes did not always converge at these outlines, and the
# last pass's mend in place rerouted the upper clock nets (trials T10a, T10g,
# T10k and T10l).
set held_route_passes 12
# A held-routing pass can leave a net open, which no rule check sees and the
# wiring check then stops the flow on (trials T10h and T10m). The next pass
# routes such nets again.
set held_retry_open_nets 1
