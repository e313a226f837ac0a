# outline of the compact derivative, dmr_node_compact
# The SoC's die goal, not the 46% of the requirements, sets the outline: the
# side is the smallest multiple of 1.28 um at which every target closes, and
# the utilization target is the one that side gives by the specification's
# formula. The specification's section "Compact derivative" derives each value.

# floorplan
set die_side_frozen 153.60
set target_utilization 0.536
set edge_band 11.0
set pair_channel 10.0

# spare cells
# The core holds an even number of pitches, so a group stands near every corner.
set spare_pitch 18.0

# repairs after routing
# On the first compact layout (trial T10a) sign-off found two pins of one
# net over the slew limit (0.3238 ns against 0.32 ns at SS), a net that the
# setup repair before the tree had rebuffered and whose routed wire ran
# longer than its estimate. The hold rounds also repair slew, as at 1.1 GHz.
set routed_electrical_repair 1
