# Nets that the wiring check finds open after held wiring was merged, for
# the next held-routing pass to route again.
utl::redirectStringBegin
check_wiring -verbose
set open_nets_log [utl::redirectStringEnd]
set ::held_open_nets {}
foreach {line name} [regexp -all -inline -line {^Open (\S+) } $open_nets_log] {
  lappend ::held_open_nets $name
}
puts "wiring: [llength $::held_open_nets] open nets"
