source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
source flow/repair_procs.tcl

foreach name {REPAIR_KIND REPAIR_START REPAIR_STAGE} {
  if {![info exists ::env($name)]} {
    stop_flow "$name is not set"
  }
}
set kind $::env(REPAIR_KIND)
set start $::env(REPAIR_START)
set stage $::env(REPAIR_STAGE)
if {$kind ni {routed array hold}} {
  stop_flow "unknown repair $kind"
}

# corners
# slow and fast time the bare tile on this layout's own extraction. The
# array corner has the slow libraries and the loaded view's parasitics with
# the couplings counted twice, as when the array's wires switch against the
# tile. The hold case is bounded at the fast corner with the capture clock
# on the loaded view counted twice and launch and data on it counted none.
set corners {slow fast}
if {$kind ne "routed"} {
  lappend corners array
}
if {$kind eq "hold"} {
  lappend corners hold_case
}
set_thread_count $thread_count
define_corners {*}$corners
foreach lib $slow_libs {
  foreach corner [lsearch -all -inline -not -exact $corners fast] {
    if {$corner ne "hold_case"} {
      read_liberty -corner $corner $lib
    }
  }
}
foreach lib [fast_libraries] {
  read_liberty -corner fast $lib
  if {"hold_case" in $corners} {
    read_liberty -corner hold_case $lib
  }
}
read_db $pnr_dir/$start.odb
set ::clock_tree_built 1
read_func_sdc_corners
if {$kind ne "routed"} {
  source $pnr_dir/12_array_ports.sdc
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/${stage}_start.spef
read_spef -corner slow $pnr_dir/${stage}_start.spef
read_spef -corner fast $pnr_dir/${stage}_start.spef
if {"array" in $corners} {
  read_spef -corner array $pnr_dir/${start}_loaded_2.spef
}
if {"hold_case" in $corners} {
  read_spef -corner hold_case -min $pnr_dir/${start}_loaded_0.spef
  read_spef -corner hold_case -max $pnr_dir/${start}_loaded_2.spef
}

# worst slack of each corner, setup and hold, in ps
proc corner_slacks {label} {
  foreach corner $::corners {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    puts [format "%s %s: setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
  }
}
corner_slacks "$stage before"

# hold slack of every end near the margin, at the fast corner and in the
# hold case, so that the next round can measure how far routing moved them
proc hold_ends {file} {
  set handle [open $file w]
  foreach corner [lsearch -all -inline -regexp $::corners {^(fast|hold_case)$}] {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max [expr {$::routed_hold_margin + 10.0}]] {
      puts $handle [format "%s\t%s\t%.3f" $corner [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
    }
  }
  close $handle
}

# movement since the repair before
# The round before wrote the hold slack of every end within 10 ps of its
# margin, timed with estimated wires on its new nets. The same ends now, on
# routed and extracted wires, show how far its routing moved them.
if {[info exists ::env(REPAIR_ESTIMATES)] && [file exists $::env(REPAIR_ESTIMATES)]} {
  set handle [open $::env(REPAIR_ESTIMATES)]
  set moves {}
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] corner pin estimated
    set paths [find_timing_paths -path_delay min -scenes $corner -to [get_pins $pin]]
    if {$paths eq ""} {
      continue
    }
    lappend moves [expr {$estimated - [[lindex $paths 0] slack] * 1e12}]
  }
  close $handle
  if {[llength $moves] > 0} {
    set moves [lsort -real $moves]
    set count [llength $moves]
    puts [format "%s movement: %d ends, %.1f ps at most worse, median %.1f ps, %.1f ps at most better, 99%% within %.1f ps" \
      $stage $count [lindex $moves end] [lindex $moves [expr {$count / 2}]] [expr {-[lindex $moves 0]}] \
      [lindex $moves [expr {min($count - 1, int(ceil(0.99 * $count)) - 1)}]]]
  }
}

# clock held
set clock_cells [hold_clock]
puts "$stage: [llength $clock_cells] clock cells and their nets held"

set cells_before [cell_states]
set nets_before [net_states]
set buffers_before [llength [get_cells -quiet hold*]]

# New nets are timed on estimated wires. An incremental global route would
# rip up the wiring of nets round any congestion, which must stay.

if {$kind eq "routed"} {
  # The shields go in after detailed routing, so the tree's final latencies,
  # and with them hold at the fast corner, are first seen here. Only ends
  # that miss the margin are repaired, since the padding of ends that meet
  # it narrowly put over 1,000 buffers in a round.
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only
} elseif {$kind eq "array"} {
  # The setup margin covers the clock's own spread between the two edges of
  # a cycle, which the loaded view puts at 18 ps at most behind the shields.
  # Hold is only kept from what resizing takes away.
  repair_timing -setup -setup_margin $array_setup_margin
  repair_timing -hold -hold_margin -0.5
} else {
  if {$routed_electrical_repair} {
    # The scan enable tree's nets are constant in func, and the repair
    # leaves such nets alone; with the setting, it sees them with scan_en
    # free, and the case analysis is set again after it.
    if {$routed_electrical_scan_enable} {
      unset_case_analysis [get_ports scan_en]
    }
    repair_design {*}$routed_electrical_options
    if {$routed_electrical_scan_enable} {
      set_case_analysis 0 [get_ports scan_en]
    }
  }
  # Each round also mends setup at the array corner where the wires of the
  # round before moved it.
  repair_timing -setup -setup_margin $array_setup_margin {*}$hold_round_setup_options
  repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only
}

corner_slacks "$stage estimated"

# shift mode
# Earlier stages time func only, where scan_en is held low, so the paths
# from scan_en to the scan enables and the scan hops in shift are repaired
# here as well. Its setup has 10 ns.
if {$kind ne "array"} {
  set shift_sdc_file [file join [file dirname $func_sdc_file] shift.sdc]
  read_sdc -mode shift $shift_sdc_file
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only
}

# seam
# Each link across a seam joins this tile's output half to a neighbour's
# input half. In the hold case their hold slacks, with the reconvergence
# credit given back by the port delays, must sum to 5% of both insertions
# plus the hold uncertainty. A link that falls short stops the flow.
proc clock_insertion {pin} {
  with_output_to_variable text [list report_arrival -scene hold_case -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    stop_flow "no clk arrival at [get_full_name $pin] in the hold case"
  }
  return [expr {($early + $late) / 2}]
}

proc worst_hold {ends} {
  if {[llength $ends] == 0} {
    stop_flow "seam: no timed path"
  }
  set worst ""
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc check_seams {label} {
  set short {}
  set links {}
  foreach side {n s e w} opposite {s n w e} {
    lappend links [list "$side out to $opposite in" \
      [list mesh_${side}_out_valid mesh_${side}_out_data* mesh_${side}_out_side*] \
      [list mesh_${opposite}_in_valid mesh_${opposite}_in_data* mesh_${opposite}_in_side*]]
    lappend links [list "$opposite credit out to $side credit in" mesh_${opposite}_in_credit* mesh_${side}_out_credit*]
  }
  foreach link $links {
    lassign $link name output_patterns input_patterns
    set outputs [get_ports $output_patterns]
    set inputs [get_ports $input_patterns]
    set in_ends [find_timing_paths -from $inputs -path_delay min -scenes hold_case -group_path_count 100000 \
      -endpoint_path_count 1]
    set hold_out [worst_hold [find_timing_paths -to $outputs -path_delay min -scenes hold_case \
      -group_path_count 100000 -endpoint_path_count 1]]
    set hold_in [worst_hold $in_ends]
    set launch 0.0
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {![$pin is_top_level_port]} {
        set launch [expr {max($launch, [clock_insertion $pin])}]
      }
    }
    set capture 0.0
    foreach end $in_ends {
      set capture [expr {max($capture, [clock_insertion [[$end target_clk_path] pin]])}]
    }
    set needed [expr {0.05 * ($launch + $capture) + 8.0}]
    set margin [expr {$hold_out + $hold_in - $needed}]
    puts [format "%s seam %s: hold %.1f + %.1f ps, needs %.1f ps, margin %.1f ps" \
      $label $name $hold_out $hold_in $needed $margin]
    if {$margin < 0} {
      lappend short $name
    }
  }
  return $short
}

if {$kind eq "hold"} {
  set short [check_seams $stage]
  if {[llength $short] > 0} {
    stop_flow "[llength $short] links across the seam short in the hold case"
  }
}

apply_padding
set locked [lock_standing $cells_before]
detailed_placement
# Where a moved cell came to abut a locked padded cell, both cells are freed
# and the placement legalized again.
for {set round 1} {$round <= 3} {incr round} {
  set short [padding_shortfalls]
  if {[llength $short] == 0} {
    break
  }
  puts "$stage: padding short beside [llength $short] cells, round $round; legalized again with them free"
  foreach inst $short {
    if {[$inst getPlacementStatus] eq "LOCKED" && [lsearch -exact $locked $inst] >= 0} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
}
unlock $locked
set buffers_added [expr {[llength [get_cells -quiet hold*]] - $buffers_before}]
puts "$stage: $buffers_added hold buffers added"
hold_ends $pnr_dir/${stage}_estimates.tsv

lassign [record_changes $cells_before $nets_before $pnr_dir/${stage}_changed.txt] added moved resized nets clock_nets
release_clock $clock_cells
write_db $pnr_dir/${stage}_edit.odb
set handle [open $pnr_dir/${stage}_repair.tsv w]
puts $handle "stage\tkind\thold_buffers\tcells_added\tcells_moved\tcells_resized\tnets_rerouted\tclock_nets_rerouted"
puts $handle "$stage\t$kind\t$buffers_added\t$added\t$moved\t$resized\t$nets\t$clock_nets"
close $handle
