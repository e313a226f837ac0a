source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl

proc fail {message} {
  puts "seam report: $message"
  exit 1
}

foreach name {SEAM_DB SEAM_SPEF SEAM_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(SEAM_DB) $::env(SEAM_SPEF) $func_sdc_file] {
  if {![file exists $file]} {
    fail "no $file"
  }
}

set_thread_count $thread_count
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib [fast_libraries] {
  read_liberty -corner fast $lib
}
read_db $::env(SEAM_DB)
if {[info exists ::env(SEAM_SPEF_EARLY)]} {
  read_spef -min $::env(SEAM_SPEF_EARLY)
  read_spef -max $::env(SEAM_SPEF)
} else {
  read_spef $::env(SEAM_SPEF)
}
set ::clock_tree_built 1
read_func_sdc_corners

# loaded cases
# Each half is timed against its own reference pin, which stands for the
# neighbour's clock. Where the array's wires slow the receiving clock, a half
# would count that against the reference pin too, so the reference pin's
# own spread is given back once in the sum.
proc read_spread {path} {
  set spread {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    dict set spread {*}$line
  }
  close $file
  if {[dict size $spread] == 0} {
    fail "$path is empty"
  }
  return $spread
}
# budgets as read
# The overlap of the two mesh budgets comes from the constraints as the
# run read them, before any spread is added to the uncertainty.
set sdc_copy [file rootname $::env(SEAM_REPORT)]_constraints.sdc
write_sdc -no_timestamp $sdc_copy
set file [open $sdc_copy]
set written [read $file]
close $file
proc sdc_value {text pattern what} {
  if {![regexp -line $pattern $text -> value]} {
    fail "no $what in the written constraints"
  }
  return $value
}
set clk_period [get_property [get_clocks clk] period]
set mesh_input_delay [sdc_value $written {^set_input_delay ([0-9.]+) .*-max .*mesh_n_in_valid} "mesh input delay"]
set mesh_output_delay [sdc_value $written {^set_output_delay ([0-9.]+) .*-max .*mesh_s_out_valid} "mesh output delay"]
set setup_uncertainty [sdc_value $written {^set_clock_uncertainty -setup ([0-9.]+) .*clk\y} "setup uncertainty of clk"]
set hold_uncertainty [sdc_value $written {^set_clock_uncertainty -hold ([0-9.]+) .*clk\y} "hold uncertainty of clk"]
set budget_gap [expr {$mesh_output_delay + $mesh_input_delay - $clk_period + $setup_uncertainty}]

set reference [get_full_name [lindex [dict get [lrange [at_mean_arrival clk] 2 end] -reference_pin] 0]]
set setup_shift 0.0
set hold_shift 0.0
if {[info exists ::env(SEAM_SPREAD)]} {
  set spread [read_spread $::env(SEAM_SPREAD)]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $spread $name]} {
      fail "no clock spread for $name"
    }
    set_clock_uncertainty -setup [expr {30.0 + [dict get $spread $name]}] $pin
  }
  set setup_shift [dict get $spread $reference]
}
if {[info exists ::env(SEAM_HOLD_SPREAD)]} {
  set hold_shift [dict get [read_spread $::env(SEAM_HOLD_SPREAD)] $reference]
}

set ocv_share 0.05

# links
# Each row is one direction across a seam: the sending tile's output ports
# and the receiving tile's input ports. Credits run against their link.
set links {
  {north-to-south {mesh_s_out_valid mesh_s_out_data* mesh_s_out_side*} {mesh_n_in_valid mesh_n_in_data* mesh_n_in_side*} 73}
  {south-to-north {mesh_n_out_valid mesh_n_out_data* mesh_n_out_side*} {mesh_s_in_valid mesh_s_in_data* mesh_s_in_side*} 73}
  {west-to-east {mesh_e_out_valid mesh_e_out_data* mesh_e_out_side*} {mesh_w_in_valid mesh_w_in_data* mesh_w_in_side*} 73}
  {east-to-west {mesh_w_out_valid mesh_w_out_data* mesh_w_out_side*} {mesh_e_in_valid mesh_e_in_data* mesh_e_in_side*} 73}
  {north-to-south-credit mesh_n_in_credit* mesh_s_out_credit* 2}
  {south-to-north-credit mesh_s_in_credit* mesh_n_out_credit* 2}
  {west-to-east-credit mesh_w_in_credit* mesh_e_out_credit* 2}
  {east-to-west-credit mesh_e_in_credit* mesh_w_out_credit* 2}
}

# The neighbour's register shares no clock path with this tile's, so the
# reconvergence credit that each half takes against its reference pin is
# given back.
proc seam_slacks {ends} {
  set slacks {}
  foreach end $ends {
    set credit [expr {abs([sta::time_sta_ui [$end crpr]])}]
    lappend slacks [expr {[get_property $end slack] - $credit}]
  }
  return $slacks
}

proc worst {values} {
  if {[llength $values] == 0} {
    fail "no timed path"
  }
  return [tcl::mathfunc::min {*}$values]
}

# Clock arrival at a register clock pin, midway between early and late,
# so that the 5% derate is not counted twice.
proc insertion {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    fail "no clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

proc ports {patterns count} {
  set found [get_ports $patterns]
  if {[llength $found] != $count} {
    fail "$patterns: [llength $found] ports, $count expected"
  }
  return $found
}

set report {}
proc say {line} {
  lappend ::report $line
  puts $line
}

say "seam report: hold at the fast corner and setup at the slow corner, CRPR credit given back, times in ps"
say [format "clk period %.0f ps, mesh budgets %.0f ps out and %.0f ps in, uncertainty %.0f ps setup and %.0f ps hold" \
  $clk_period $mesh_output_delay $mesh_input_delay $setup_uncertainty $hold_uncertainty]
if {$setup_shift != 0.0 || $hold_shift != 0.0} {
  say [format "reference pin %s: %.1f ps given back to setup out, %.1f ps to the hold sum" $reference $setup_shift $hold_shift]
}
say [format "%-22s %8s %8s %8s %9s %9s %8s %8s %9s %9s %9s" link hold_out hold_in hold_sum \
  insert_out insert_in needed margin setup_out setup_in setup_sum]
set shortfall 0.0
set least_margin ""
set short_link_need 0.0
foreach link $links {
  lassign $link name out_patterns in_patterns count
  set outputs [ports $out_patterns $count]
  set inputs [ports $in_patterns $count]

  set hold_out [worst [seam_slacks [find_timing_paths -to $outputs -path_delay min -scenes fast \
    -group_path_count 100000 -endpoint_path_count 1]]]
  set in_ends [find_timing_paths -from $inputs -path_delay min -scenes fast \
    -group_path_count 100000 -endpoint_path_count 1]
  set hold_in [worst [seam_slacks $in_ends]]
  set setup_out [worst [seam_slacks [find_timing_paths -to $outputs -path_delay max -scenes slow \
    -group_path_count 100000 -endpoint_path_count 1]]]
  set setup_in [worst [seam_slacks [find_timing_paths -from $inputs -path_delay max -scenes slow \
    -group_path_count 100000 -endpoint_path_count 1]]]

  # launching and capturing registers
  set launch {}
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {![$pin is_top_level_port]} {
      lappend launch [insertion $pin fast]
    }
  }
  set capture {}
  foreach end $in_ends {
    lappend capture [insertion [[$end target_clk_path] pin] fast]
  }
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    fail "$name: no port registers"
  }
  set insert_out [tcl::mathfunc::max {*}$launch]
  set insert_in [tcl::mathfunc::max {*}$capture]

  set setup_out [expr {$setup_out + $setup_shift}]
  set hold_sum [expr {$hold_out + $hold_in + $hold_shift}]
  set needed [expr {$ocv_share * ($insert_out + $insert_in) + $hold_uncertainty}]
  set margin [expr {$hold_sum - $needed}]
  if {$least_margin eq "" || $margin < $least_margin} {
    set least_margin $margin
  }
  if {$margin < 0} {
    set shortfall [expr {max($shortfall, -$margin)}]
    set short_link_need [expr {max($short_link_need, $needed - $hold_in)}]
  }
  say [format "%-22s %8.1f %8.1f %8.1f %9.1f %9.1f %8.1f %8.1f %9.1f %9.1f %9.1f" $name \
    $hold_out $hold_in $hold_sum $insert_out $insert_in $needed $margin $setup_out $setup_in \
    [expr {$setup_out + $setup_in}]]
}

# Both halves budget their mesh delays and the setup uncertainty against
# one clk cycle, so the seam's setup tolerates the setup sum plus the
# overlap of the two budgets (130 ps at 1.0 GHz) of the receiving clock
# arriving early.
say [format "setup: the seam tolerates the setup sum plus %.0f ps of the receiving clock arriving early" $budget_gap]
# A minimum output delay of -X makes repair hold every output X later, so
# the seam then tolerates X plus the input's own hold slack.
if {$shortfall > 0} {
  set tightened [expr {5 * ceil($short_link_need / 5.0)}]
  say [format "hold: %.1f ps short at the worst link, proposed set_output_delay -min %.0f on the mesh outputs" \
    $shortfall [expr {-$tightened}]]
} else {
  say [format "hold: every link covers its neighbours' clock offset, the worst with %.1f ps to spare" $least_margin]
}

set file [open $::env(SEAM_REPORT) w]
puts $file [join $report \n]
close $file
exit [expr {$shortfall > 0}]
