source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl

proc fail {message} {
  puts "port reference: $message"
  exit 1
}

foreach name {REFERENCE_DB REFERENCE_CORNER REFERENCE_SDC REFERENCE_SPEF_EARLY REFERENCE_SPEF_LATE REFERENCE_VIEW} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(REFERENCE_DB) $::env(REFERENCE_SDC) $::env(REFERENCE_SPEF_EARLY) $::env(REFERENCE_SPEF_LATE)] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
set corner $::env(REFERENCE_CORNER)
set view $::env(REFERENCE_VIEW)
set mode [file rootname [file tail $::env(REFERENCE_SDC)]]

# one corner a session, parasitics before the constraints, as in sign-off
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
read_db $::env(REFERENCE_DB)
if {$::env(REFERENCE_SPEF_EARLY) eq $::env(REFERENCE_SPEF_LATE)} {
  read_spef $::env(REFERENCE_SPEF_LATE)
} else {
  read_spef -min $::env(REFERENCE_SPEF_EARLY)
  read_spef -max $::env(REFERENCE_SPEF_LATE)
}
set ::clock_tree_built 1
set func_sdc_file $::env(REFERENCE_SDC)
read_func_sdc_corners
set_propagated_clock [all_clocks]

# reference pins in force
# The constraints as the timer holds them name the pin that each port delay
# counts from, whichever session state picked it.
set written [file join [file dirname $::env(REFERENCE_REPORT)] ${view}_${corner}_${mode}.sdc]
write_sdc $written
set file [open $written]
set pins {}
while {[gets $file line] >= 0} {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} \
         $line -> direction clock pin]} {
    dict set pins $clock $pin 1
  }
}
close $file

# distance from the mean
# The pin's arrival is taken as at_mean_arrival takes each register's: midway
# between the early and late arrival of the rising edge.
set report [open $::env(REFERENCE_REPORT) w]
foreach clock {clk pclk} {
  if {![dict exists $pins $clock]} {
    fail "no port delay of $clock counts from a register pin"
  }
  set named [dict keys [dict get $pins $clock]]
  if {[llength $named] != 1} {
    fail "port delays of $clock count from [llength $named] pins: $named"
  }
  set pin [get_pins [lindex $named 0]]
  set picked [get_full_name [lindex [dict get [at_mean_arrival $clock] -reference_pin] 0]]
  set mean [mean_clock_arrival $clock]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $mean $early $late] {
    if {![string is double -strict $value]} {
      fail "no arrival of $clock at [lindex $named 0]"
    }
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set arrival [expr {($early + $late) / 2.0 - $rise}]
  set distance [expr {round(($arrival - $mean) * 1000) / 1000.0}]
  set line [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%+.3f" $view $corner $mode $clock [lindex $named 0] $arrival $mean \
    $distance]
  puts $report $line
  puts "port reference: $line"
  if {$picked ne [lindex $named 0]} {
    puts "port reference: $clock: at_mean_arrival now picks $picked"
  }
}
close $report
