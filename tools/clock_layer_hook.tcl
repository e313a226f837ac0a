# Sourced by the global-route stage with upper_clock_nets set. The router's
# clock layer range leaves out nets that reach a clock gate, since it takes
# the gate's clock pin for a register's, so every net above the leaf level
# is held to M6 and M7 here by name.
foreach net $upper_clock_nets {
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
puts "clock layers: [llength $upper_clock_nets] nets held to M6 and M7"
