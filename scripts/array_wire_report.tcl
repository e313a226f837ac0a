source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl

proc fail {message} {
  puts "array wire report: $message"
  exit 1
}

foreach name {ARRAY_WIRE_DEF ARRAY_WIRE_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set def_file $::env(ARRAY_WIRE_DEF)
set out_dir $::env(ARRAY_WIRE_DIR)
foreach file [concat [list $def_file $tech_lef $func_sdc_file] $cell_lefs $macro_lefs] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
file mkdir $out_dir

# design at both corners
set_thread_count $thread_count
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib [fast_libraries] {
  read_liberty -corner fast $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getNets]] == 0} {
  fail "$def_file holds no design"
}
set ::clock_tree_built 1
read_func_sdc_corners
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# special wiring on the reserved layers
set die_wires {}
foreach name $reserved_layers {
  set boxes 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $name && max([$box getDX], [$box getDY]) > 100000} {
          incr boxes
        }
      }
    }
  }
  puts "array wire report: $boxes supply wires across the die on $name"
  dict set die_wires $name $boxes
}

# extraction as in the finish stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/design.spef
read_spef $out_dir/design.spef

# clk sinks, late arrival at the slow corner
# As in the clock report, clock gates are not sinks and the SRAMs are.
set clock_gate_pattern {^ICGx}
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[regexp $clock_gate_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no arrival at [get_full_name $pin]"
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
  fail "clk has no sinks"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] insertion latest_pin

# endpoint slack, setup at the slow corner and hold at the fast one
set endpoints [open $out_dir/endpoints.tsv w]
set summary [dict create sinks [llength $arrivals] insertion $insertion earliest $earliest \
  skew [expr {$insertion - $earliest}] latest_pin $latest_pin die_wires [dict values $die_wires]]
foreach {check delay scene} {setup max slow hold min fast} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  if {[dict size $slacks] == 0} {
    fail "no $check endpoint at the $scene corner"
  }
  set worst ""
  dict for {pin slack} $slacks {
    puts $endpoints [format "%s\t%s\t%.3f" $check $pin $slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  dict set summary $check [lindex $worst 0]
  dict set summary ${check}_endpoint [lindex $worst 1]
  puts [format "array wire report: %d %s endpoints at the %s corner, worst %.1f ps at %s" \
    [dict size $slacks] $check $scene {*}$worst]
}
close $endpoints
report_worst_slack -max
report_worst_slack -min

set file [open $out_dir/summary.txt w]
dict for {key value} $summary {
  puts $file "$key\t$value"
}
close $file
puts [format "array wire report: clk %d sinks, insertion %.1f ps at %s, earliest %.1f ps, skew %.1f ps" \
  [llength $arrivals] $insertion $latest_pin $earliest [expr {$insertion - $earliest}]]
