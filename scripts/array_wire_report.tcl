source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl

proc fail {message} {
  puts "array wire case: $message"
  exit 1
}

foreach name {CASE_DB CASE_CORNER CASE_SDC CASE_SPEF_EARLY CASE_SPEF_LATE CASE_DIR CASE_CHECKS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CASE_CORNER)
set out_dir $::env(CASE_DIR)
set checks $::env(CASE_CHECKS)
foreach file [list $::env(CASE_DB) $::env(CASE_SDC) $::env(CASE_SPEF_EARLY) $::env(CASE_SPEF_LATE)] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
file mkdir $out_dir

# one corner a session
set_thread_count $thread_count
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs [fast_libraries]
} else {
  fail "corner $corner is neither slow nor fast"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CASE_DB)

# Early paths (launch and data for hold, capture for setup) take one file and
# late paths the other.
if {$::env(CASE_SPEF_EARLY) eq $::env(CASE_SPEF_LATE)} {
  read_spef $::env(CASE_SPEF_LATE)
} else {
  read_spef -min $::env(CASE_SPEF_EARLY)
  read_spef -max $::env(CASE_SPEF_LATE)
}
set ::clock_tree_built 1
set func_sdc_file $::env(CASE_SDC)
read_func_sdc_corners
set_propagated_clock [all_clocks]

# capture clock spread
# A file of clock pins and their late arrival with the array's wires counted
# twice less that with none. Setup is timed with the wires counted twice, so
# each capture pin gets that spread on top of the setup uncertainty, and an
# output's neighbour, whose clock the tile's reference pin stands for, gets
# it through the output delay's reference pin.
set spread {}
if {[info exists ::env(CASE_SPREAD)]} {
  set file [open $::env(CASE_SPREAD)]
  while {[gets $file line] >= 0} {
    lassign $line name delta
    dict set spread $name $delta
  }
  close $file
  if {[dict size $spread] == 0} {
    fail "$::env(CASE_SPREAD) is empty"
  }
  set setup_uncertainty [dict create clk 30.0 pclk 30.0]
  set applied 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $spread $name]} {
      fail "no clock spread for $name"
    }
    foreach clock [get_property $pin clocks] {
      set_clock_uncertainty -setup [expr {[dict get $setup_uncertainty [get_name $clock]] + [dict get $spread $name]}] $pin
    }
    incr applied
  }
  puts "array wire case: setup uncertainty raised at $applied clock pins"
}

# Each tile's own reference pin stands for its neighbour's clock, so the
# reconvergence credit on a path to or from a port is given back.
proc port_path {end} {
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  return [expr {[$start is_top_level_port] || [$stop is_top_level_port]}]
}

# clock arrivals, late at this corner, at every clock pin of a register
if {"arrivals" in $checks} {
  set file [open $out_dir/arrivals.tsv w]
  set clock_gate_pattern {^ICGx}
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at [get_full_name $pin]"
    }
    puts $file [format "%s\t%.3f" [get_full_name $pin] $arrival]
    set clocks [get_name [get_property $pin clocks]]
    if {"clk" in $clocks && ![regexp $clock_gate_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks [list $arrival [get_full_name $pin]]
    }
  }
  close $file
  if {[llength $sinks] == 0} {
    fail "clk has no sinks"
  }
  set sinks [lsort -real -index 0 $sinks]
  lassign [lindex $sinks 0] earliest earliest_pin
  lassign [lindex $sinks end] insertion latest_pin
  dict set summary sinks [llength $sinks]
  dict set summary insertion $insertion
  dict set summary earliest $earliest
  dict set summary skew [expr {$insertion - $earliest}]
  dict set summary latest_pin $latest_pin
  puts [format "array wire case: clk %d sinks, insertion %.1f ps at %s, skew %.1f ps" \
    [llength $sinks] $insertion $latest_pin [expr {$insertion - $earliest}]]
}

# endpoint slack
foreach {check delay} {setup max hold min} {
  if {$check ni $checks} {
    continue
  }
  set slacks {}
  set worst_end ""
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint]
  # port paths again, since the credit given back can make them the worst
  set ends [concat $ends \
    [find_timing_paths -path_delay $delay -from [all_inputs] -group_path_count 1000000 -endpoint_path_count 1] \
    [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1]]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {[port_path $end]} {
      set slack [expr {$slack - abs([sta::time_sta_ui [$end crpr]])}]
    }
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
      if {$worst_end eq "" || $slack < [lindex $worst_end 0]} {
        set worst_end [list $slack $end]
      }
    }
  }
  if {[dict size $slacks] == 0} {
    fail "no $check endpoint"
  }
  set file [open $out_dir/$check.tsv w]
  dict for {pin slack} $slacks {
    puts $file [format "%s\t%.3f" $pin $slack]
  }
  close $file
  lassign $worst_end worst end
  dict set summary $check $worst
  dict set summary ${check}_endpoint [get_full_name [$end pin]]
  dict set summary ${check}_startpoint [get_full_name [get_property $end startpoint]]
  puts [format "array wire case: %d %s endpoints, worst %.1f ps at %s" [dict size $slacks] $check $worst \
    [get_full_name [$end pin]]]

  # worst paths, for the run record
  set report $out_dir/${check}_paths.rpt
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end > $report
  report_checks -path_delay $delay -group_path_count 3 -fields {capacitance slew} -digits 1 >> $report
}

set file [open $out_dir/summary.tsv w]
dict for {key value} $summary {
  puts $file "$key\t$value"
}
close $file
