# Sourced by the global-route stage with long_nets set. Each is held to M2
# to M5, and nets behind repair's new buffers take that over.
foreach net $long_nets {
  set_net_routing -layers M2-M5 [get_nets [$net getName]]
}
puts "long nets: [llength $long_nets] held to M2 to M5"
