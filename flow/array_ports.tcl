source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl

# Port delays for the repairs after routing, as the loaded view sets them at
# the slow corner and in the hold case. Both sides are written by this one
# session, so that they count from one reference pin, the register whose
# clock arrival is nearest the mean at both corners.
set_thread_count $thread_count
define_corners slow hold_case
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib [fast_libraries] {
  read_liberty -corner hold_case $lib
}
read_db $pnr_dir/12_routed_repair.odb
read_spef -corner slow $pnr_dir/12_routed_repair_loaded_2.spef
read_spef -corner hold_case -min $pnr_dir/12_routed_repair_loaded_0.spef
read_spef -corner hold_case -max $pnr_dir/12_routed_repair_loaded_2.spef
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
  set end [find_timing_paths -path_delay max -scenes slow -to $port]
  if {$end ne ""} {
    dict set credits max [get_full_name $port] [expr {abs([sta::time_sta_ui [$end crpr]])}]
  }
}

# In the hold case the same credit is given back by lowering each port's
# minimum delay: an input's data then leaves earlier, and an output's
# required time comes later.
foreach port [all_inputs] {
  set end [find_timing_paths -path_delay min -scenes hold_case -from $port]
  if {$end ne ""} {
    dict set credits min [get_full_name $port] [expr {abs([sta::time_sta_ui [$end crpr]])}]
  }
}
foreach port [all_outputs] {
  set end [find_timing_paths -path_delay min -scenes hold_case -to $port]
  if {$end ne ""} {
    dict set credits min [get_full_name $port] [expr {abs([sta::time_sta_ui [$end crpr]])}]
  }
}
puts "array ports: clk reference pin [get_full_name [dict get [at_mean_arrival clk] -reference_pin]]"

# Every maximum delay here also carries a margin for what changes after this
# stage: the clock arrivals rise by about 3 ps and the reference pin moves
# by about 1 ps with the repaired sinks, and the nets that the repairs
# reroute have no parasitics of the loaded view in them.
set port_margin 10.0

set source [open $written]
set file [open $pnr_dir/12_array_ports.sdc w]
set counts [dict create max 0 min 0]
set largest [dict create max 0.0 min 0.0]
while {[gets $source line] >= 0} {
  if {![regexp {^set_(input|output)_delay ([-0-9.]+) (.* -(max|min) -add_delay -reference_pin .*) \[get_ports \{(.+)\}\]$} \
          $line -> direction value options side port]} {
    continue
  }
  set credit 0.0
  if {[dict exists $credits $side $port] && ($side eq "min" || $direction eq "output")} {
    set credit [dict get $credits $side $port]
    dict set largest $side [expr {max([dict get $largest $side], $credit)}]
  }
  if {$side eq "max"} {
    set value [expr {$value + $credit + $port_margin}]
  } else {
    set value [expr {$value - $credit}]
  }
  puts $file [format "set_%s_delay %.3f %s \[get_ports {%s}\]" $direction $value $options $port]
  dict incr counts $side
}
close $source
close $file
if {[dict get $counts max] == 0 || [dict get $counts min] == 0} {
  stop_flow "array ports: no port delay against a reference pin in $written"
}
puts [format "array ports: %d maximum delays with %.1f ps of margin, outputs raised by up to %.1f ps; %d minimum delays lowered by up to %.1f ps" \
  [dict get $counts max] $port_margin [dict get $largest max] [dict get $counts min] [dict get $largest min]]
