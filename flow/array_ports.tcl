source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl

# Port delays for the array repair, as the loaded view sets them at the slow
# corner in a session of its own. The reference pin is the register whose
# clock arrival is nearest the mean, and with three corners loaded the
# repair would pick another one, whose arrival lies some picoseconds off the
# loaded view's.
set_thread_count $thread_count
read_slow_libraries
read_db $pnr_dir/12_routed_repair.odb
read_spef $pnr_dir/12_routed_repair_loaded_2.spef
set ::clock_tree_built 1
read_func_sdc_corners
set_propagated_clock [all_clocks]
set written $pnr_dir/12_array_ports_all.sdc
write_sdc $written

# Each tile's reference pin stands for its neighbour's clock, which has none
# of this tile's couplings, so the loaded view gives back the reconvergence
# credit between an output's launch clock and the reference pin. Each
# output's delay is raised by that credit.
set credits {}
foreach port [all_outputs] {
  set end [find_timing_paths -path_delay max -to $port]
  if {$end ne ""} {
    dict set credits [get_full_name $port] [expr {abs([sta::time_sta_ui [$end crpr]])}]
  }
}

# Every port delay here also carries a margin for what changes after this
# stage: the clock arrivals rise by about 3 ps and the reference pin moves
# by about 1 ps with the repaired sinks and the added shields, and the nets
# that this stage reroutes have no parasitics of the loaded view in it.
set port_margin 10.0

set source [open $written]
set file [open $pnr_dir/12_array_ports.sdc w]
set counts [dict create input 0 output 0]
set largest 0.0
while {[gets $source line] >= 0} {
  if {![regexp {^set_(input|output)_delay ([-0-9.]+) (.* -max -add_delay -reference_pin .*) \[get_ports \{(.+)\}\]$} \
          $line -> direction value options port]} {
    continue
  }
  if {$direction eq "output" && [dict exists $credits $port]} {
    set credit [dict get $credits $port]
    set value [expr {$value + $credit}]
    set largest [expr {max($largest, $credit)}]
  }
  set value [expr {$value + $port_margin}]
  puts $file [format "set_%s_delay %.3f %s \[get_ports {%s}\]" $direction $value $options $port]
  dict incr counts $direction
}
close $source
close $file
if {[dict get $counts input] == 0 || [dict get $counts output] == 0} {
  stop_flow "array ports: no port delay against a reference pin in $written"
}
puts [format "array ports: %d input and %d output delays with %.1f ps of margin, outputs raised by up to %.1f ps" \
  [dict get $counts input] [dict get $counts output] $port_margin $largest]
