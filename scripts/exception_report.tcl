source flow/settings.tcl
source flow/procs.tcl

proc fail {message} {
  puts "exception report: $message"
  exit 1
}

if {![info exists ::env(EXCEPTION_REPORT)]} {
  fail "EXCEPTION_REPORT is not set"
}
foreach name {EXCEPTION_SDC EXCEPTION_DB EXCEPTION_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name names no file"
  }
}
set mode [file rootname [file tail $::env(EXCEPTION_SDC)]]

set_thread_count $thread_count
read_slow_libraries
read_db $::env(EXCEPTION_DB)
read_spef $::env(EXCEPTION_SPEF)
set ::clock_tree_built 1

# held exceptions
# Path exceptions are recorded with their SDC line and applied only after
# each has been matched against the unexcepted paths. Case analysis is
# applied at once, since the mode depends on it.
set held {}
set cases {}
proc sdc_line {} {
  set frame [info frame -2]
  if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
    return "[file tail [dict get $frame file]]:[dict get $frame line]"
  }
  set text [dict get $frame cmd]
  set number 0
  set file [open $::env(EXCEPTION_SDC)]
  while {[gets $file line] >= 0} {
    incr number
    if {[string trim $line] eq [string trim $text]} {
      close $file
      return "[file tail $::env(EXCEPTION_SDC)]:$number"
    }
  }
  close $file
  fail "no line of the constraints holds: $text"
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command held_$command
  proc $command {args} [format {
    lappend ::held [list %s [sdc_line] $args]
  } $command]
}
rename set_case_analysis held_set_case_analysis
proc set_case_analysis {args} {
  lappend ::cases [list [sdc_line] $args]
  uplevel 1 [list held_set_case_analysis {*}$args]
}
foreach command {set_clock_groups set_disable_timing set_data_check} {
  proc $command {args} [format {fail "%s [sdc_line] is not counted by this report"} $command]
}

set func_sdc_file $::env(EXCEPTION_SDC)
read_func_sdc
read_spef $::env(EXCEPTION_SPEF)
if {[llength $held] == 0} {
  fail "no path exception in $func_sdc_file"
}

# matching paths
# Each exception's own lists select paths as the timer does. The worst path
# to each endpoint is kept, and its clocks tell what the exception touches.
proc path_query {command arguments} {
  set query {}
  set side min_max
  set rest $arguments
  while {[llength $rest] > 0} {
    set rest [lassign $rest word]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to
      - -rise_through - -fall_through {
        set rest [lassign $rest value]
        lappend query $word $value
      }
      -setup { set side max }
      -hold { set side min }
      -ignore_clock_latency - -start - -end {}
      -comment { set rest [lrange $rest 1 end] }
      default {
        if {[string index $word 0] eq "-" && ![string is double $word]} {
          fail "$command option $word is not counted by this report"
        }
      }
    }
  }
  switch -- $command {
    set_max_delay { set side max }
    set_min_delay { set side min }
  }
  if {[llength $query] == 0} {
    fail "$command without -from, -through or -to"
  }
  return [list $query $side]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

proc endpoint_kinds {query side} {
  set found {}
  set ends [find_timing_paths {*}$query -path_delay $side \
    -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    set start [get_property $end startpoint]
    set kind [expr {[$start is_top_level_port] ? "port" : "register"}]
    set pair "[clock_name [get_property $end startpoint_clock]] $kind -> [clock_name [get_property $end endpoint_clock]]"
    dict set found [get_full_name [get_property $end endpoint]] $pair 1
  }
  return $found
}

set report {}
proc say {line} {
  lappend ::report $line
  puts $line
}

say "exception report: mode $mode, [llength $held] path exceptions, [llength $cases] case settings"
set failed 0
set total {}
foreach entry $held {
  lassign $entry command location arguments
  lassign [path_query $command $arguments] query side
  set matched [endpoint_kinds $query $side]
  set pairs {}
  dict for {pin kinds} $matched {
    foreach pair [dict keys $kinds] {
      dict incr pairs $pair
    }
    dict set total $pin 1
  }
  set inside [expr {[dict exists $pairs "clk register -> clk"] ? [dict get $pairs "clk register -> clk"] : 0}]
  say [format "%-18s %-16s %6d endpoints (%s), clk to clk from registers %d" \
    $location $command [dict size $matched] [join [lmap {pair count} $pairs {format "%s %d" $pair $count}] ", "] $inside]
  if {$inside > 0} {
    set failed 1
  }
}
say [format "%-18s %-16s %6d endpoints" all "" [dict size $total]]

# clk to clk with the exceptions applied
# Every register-to-register path of clk must keep its own check, so the
# worst path to each endpoint is the same with and without the exceptions.
proc clk_register_ends {} {
  set found {}
  foreach side {max min} {
    dict set found $side {}
    foreach end [find_timing_paths -from [all_registers -clock [get_clocks clk] -clock_pins] \
                   -to [get_clocks clk] -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set check [expr {[$end is_path_delay] ? "path delay" : "check"}]
      dict set found $side [get_full_name [get_property $end endpoint]] \
        [list [format %.3f [get_property $end slack]] $check]
    }
  }
  return $found
}
set before [clk_register_ends]
foreach entry $held {
  lassign $entry command location arguments
  held_$command {*}$arguments
}
set after [clk_register_ends]
foreach side {max min} {
  set changed 0
  dict for {pin figures} [dict get $before $side] {
    if {![dict exists $after $side $pin] || [dict get $after $side $pin] ne $figures} {
      incr changed
      if {$changed <= 5} {
        say "  clk to clk $side changed at $pin"
      }
    }
  }
  set excepted 0
  dict for {pin figures} [dict get $after $side] {
    if {[lindex $figures 1] ne "check"} {
      incr excepted
    }
  }
  say [format "clk to clk %s: %d endpoints from clk registers, %d changed by the exceptions, %d under a path delay" \
    $side [dict size [dict get $before $side]] $changed $excepted]
  if {$changed > 0 || $excepted > 0 || [dict size [dict get $before $side]] == 0} {
    set failed 1
  }
}

# case analysis
foreach entry $cases {
  lassign $entry location arguments
  lassign $arguments value objects
  set held_pins [get_fanout -from $objects -endpoints_only -trace_arcs all]
  set constant 0
  foreach pin $held_pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr constant
    }
  }
  say [format "%-18s %-16s %6d endpoints held constant" $location set_case_analysis $constant]
}

say "exception report: [expr {$failed ? "clk to clk paths are excepted" : "no clk to clk register path is excepted"}]"
set file [open $::env(EXCEPTION_REPORT) w]
puts $file [join $report \n]
close $file
exit $failed
