source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl

proc fail {message} {
  puts "changed paths: $message"
  exit 1
}

foreach name {CHANGED_DB CHANGED_LIST CHANGED_CASE CHANGED_CORNER CHANGED_SDC CHANGED_SPEF_EARLY CHANGED_SPEF_LATE
              CHANGED_CHECKS CHANGED_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set case $::env(CHANGED_CASE)
set corner $::env(CHANGED_CORNER)
set checks $::env(CHANGED_CHECKS)
foreach file [list $::env(CHANGED_DB) $::env(CHANGED_LIST) $::env(CHANGED_SDC) $::env(CHANGED_SPEF_EARLY) \
                $::env(CHANGED_SPEF_LATE)] {
  if {![file exists $file]} {
    fail "$case: no $file"
  }
}

# nets of the change
set nets {}
set list_file [open $::env(CHANGED_LIST)]
set number 0
set header ""
while {[gets $list_file line] >= 0} {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {$header eq ""} {
    if {$fields ne {kind name detail}} {
      fail "$::env(CHANGED_LIST) line $number: expected the header 'kind name detail'"
    }
    set header $fields
    continue
  }
  if {[llength $fields] != 3 || [lindex $fields 1] eq ""} {
    fail "$::env(CHANGED_LIST) line $number: expected 'kind name detail'"
  }
  lassign $fields kind name detail
  if {$kind eq "net"} {
    if {$detail ni {rewired created}} {
      fail "$::env(CHANGED_LIST) line $number: net $name is '$detail', not rewired or created"
    }
    lappend nets $name
  } elseif {$kind ne "spare"} {
    fail "$::env(CHANGED_LIST) line $number: unknown kind '$kind'"
  }
}
close $list_file
if {[llength $nets] == 0} {
  fail "$::env(CHANGED_LIST) names no net"
}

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
read_db $::env(CHANGED_DB)
set net_objects {}
foreach name $nets {
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    fail "$case: net $name of the list is not in $::env(CHANGED_DB)"
  }
  dict set net_objects $name $net
}

# Parasitics written from another layout would leave the changed nets
# unannotated or name pins that they no longer have, so any warning while
# reading them stops the case.
utl::redirectStringBegin
if {$::env(CHANGED_SPEF_EARLY) eq $::env(CHANGED_SPEF_LATE)} {
  set failed [catch {read_spef $::env(CHANGED_SPEF_LATE)} message]
} else {
  set failed [catch {
    read_spef -min $::env(CHANGED_SPEF_EARLY)
    read_spef -max $::env(CHANGED_SPEF_LATE)
  } message]
}
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  fail "$case: parasitics: $message"
}
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $log]
if {$warnings > 0} {
  fail "$case: $warnings warnings while reading the parasitics"
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [utl::redirectStringEnd] "\n"] {
  if {[string match " *" $line]} {
    dict set unannotated [string trim $line] 1
  }
}

# A net left with its driver alone, such as a tie net whose every load the
# change took, has no wire and needs none.
foreach name $nets {
  set net [dict get $net_objects $name]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
               [get_ports -quiet -of_objects $net -filter "direction == output"]]
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                 [get_ports -quiet -of_objects $net -filter "direction == input"]]
  if {[llength $loads] == 0} {
    continue
  }
  foreach driver $drivers {
    if {[dict exists $unannotated [get_full_name $driver]]} {
      fail "$case: net $name is not annotated, or only in part, by the parasitics"
    }
  }
}

set ::clock_tree_built 1
set func_sdc_file $::env(CHANGED_SDC)
read_func_sdc_corners
set_propagated_clock [all_clocks]

# capture clock spread of the switching case, as the loaded view times it
if {[info exists ::env(CHANGED_SPREAD)]} {
  if {![file exists $::env(CHANGED_SPREAD)]} {
    fail "$case: no $::env(CHANGED_SPREAD)"
  }
  set spread {}
  set file [open $::env(CHANGED_SPREAD)]
  while {[gets $file line] >= 0} {
    lassign $line name delta
    dict set spread $name $delta
  }
  close $file
  if {[dict size $spread] == 0} {
    fail "$case: $::env(CHANGED_SPREAD) is empty"
  }
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $spread $name]} {
      fail "$case: no clock spread for $name"
    }
    set_clock_uncertainty -setup [expr {30.0 + [dict get $spread $name]}] $pin
  }
}

# In the loaded view each tile's reference pin stands for its neighbour's
# clock, so the reconvergence credit on a port path is given back there.
set port_credit [expr {[info exists ::env(CHANGED_PORT_CREDIT)] && $::env(CHANGED_PORT_CREDIT)}]
proc path_slack {end} {
  set slack [expr {[$end slack] * 1e12}]
  if {$::port_credit} {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    if {[$start is_top_level_port] || [$stop is_top_level_port]} {
      set slack [expr {$slack - abs([sta::time_sta_ui [$end crpr]])}]
    }
  }
  return $slack
}

# worst path through each net
set report [open $::env(CHANGED_REPORT) w]
set worst {}
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  set timed 0
  set untimed {}
  foreach name $nets {
    set net [dict get $net_objects $name]
    set ends [find_timing_paths -path_delay $delay -through $net -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts $report "$case\t$check\t$name\tno path\t-"
      lappend untimed $name
      continue
    }
    incr timed
    set net_worst ""
    foreach end $ends {
      set slack [path_slack $end]
      if {$net_worst eq "" || $slack < [lindex $net_worst 0]} {
        set net_worst [list $slack $end]
      }
    }
    lassign $net_worst slack end
    set endpoint [get_full_name [$end pin]]
    puts $report [format "%s\t%s\t%s\t%.1f\t%s" $case $check $name $slack $endpoint]
    set endpoints [lsort -unique [lmap end $ends {get_full_name [$end pin]}]]
    puts [format "changed paths: %s %s through %s: %+.1f ps at %s, %d endpoints" $case $check $name $slack \
      $endpoint [llength $endpoints]]
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $name $endpoint]
    }
  }
  if {[llength $untimed] > 0} {
    puts "changed paths: $case $check: no timed path through [llength $untimed] nets: [join $untimed]"
  }
  if {$timed == 0} {
    fail "$case: no $check path through any net of the list"
  }
}
close $report

set failed 0
dict for {check entry} $worst {
  lassign $entry slack name endpoint
  report_checks -path_delay [dict get {setup max hold min} $check] -through [dict get $net_objects $name] \
    -group_path_count 1 -fields {capacitance slew} -digits 1 > [file rootname $::env(CHANGED_REPORT)]_$check.rpt
  set verdict [expr {$slack < 0 ? "missed" : "met"}]
  puts [format "changed paths: %s worst %s %+.1f ps through %s at %s, %s" $case $check $slack $name $endpoint $verdict]
  if {$slack < 0} {
    set failed 1
  }
}
exit $failed
