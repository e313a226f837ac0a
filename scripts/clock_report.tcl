source flow/settings.tcl
source flow/procs.tcl

set_thread_count $thread_count
read_slow_libraries
read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [file dirname $::env(CLOCK_REPORT_DB)] clock_report.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set insertion_limit 350.0
set skew_limit 80.0
set clock_gate_pattern {^ICGx}

# Arrivals are late arrivals of the rising edge at the slow corner, at every
# register and SRAM clock pin. Clock gates are not sinks.
proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp $::clock_gate_pattern [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || ![string is double $arrival]} {
      puts "clock report: no arrival at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  return [lsort -real -index 0 $arrivals]
}

set failed 0
foreach clock {clk pclk} {
  set arrivals [sink_arrivals $clock]
  if {[llength $arrivals] == 0} {
    puts "clock report: $clock has no sinks"
    exit 1
  }
  lassign [lindex $arrivals 0] early early_pin
  lassign [lindex $arrivals end] late late_pin
  set skew [expr {$late - $early}]
  puts [format "%s: %d sinks, insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
    $clock [llength $arrivals] $late $late_pin $early $early_pin $skew]
  if {$clock ne "clk"} {
    continue
  }
  foreach {figure value limit} [list insertion $late $insertion_limit skew $skew $skew_limit] {
    set verdict [expr {$value <= $limit ? "met" : "missed"}]
    puts [format "clk %s %.1f ps against %.0f ps: %s" $figure $value $limit $verdict]
    if {$verdict eq "missed"} {
      set failed 1
    }
  }
  foreach entry $arrivals {
    if {[string match *u_macro/* [lindex $entry 1]]} {
      puts [format "  sram %s %.1f ps" [lindex $entry 1] [lindex $entry 0]]
    }
  }
}
exit $failed
