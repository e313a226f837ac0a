source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl
source flow/clock_procs.tcl

# The routed wiring of the listed nets goes into the repaired database,
# whose other wires are those of the stage before.
foreach name {HELD_STAGE HELD_BASE HELD_CHANGED HELD_WIRES} {
  if {![info exists ::env($name)]} {
    stop_flow "$name is not set"
  }
}
set stage $::env(HELD_STAGE)
open_checkpoint_corners $::env(HELD_BASE)
set block [ord::get_db_block]
source $::env(HELD_WIRES)

set routed 0
set single_pin 0
set listed 0
set handle [open $::env(HELD_CHANGED)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  incr listed
  set net [$block findNet [lindex [split $line \t] 0]]
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr single_pin
  } else {
    stop_flow "listed net [$net getName] has pins but no wiring"
  }
}
close $handle
puts "$stage: $routed of $listed listed nets wired, $single_pin with one pin"

drt::check_drc -output_file $pnr_dir/${stage}_drc.rpt
set handle [open $pnr_dir/${stage}_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
# Where the settings ask for it, a net that the merged wiring leaves open is
# routed again in the next pass, as the nets beside a violation are.
set open_nets {}
if {$held_retry_open_nets && [info exists ::env(HELD_RETRY)] && $::env(HELD_RETRY) ne ""} {
  if {![info exists ::env(HELD_OPEN_HOOK)] || $::env(HELD_OPEN_HOOK) eq ""} {
    stop_flow "HELD_OPEN_HOOK is not set"
  }
  source $::env(HELD_OPEN_HOOK)
  set open_nets $::held_open_nets
}
if {$violations > 0 || [llength $open_nets] > 0} {
  # The nets beside a violation are routed again in the next pass, with the
  # listed nets, unless this was the last. Clock nets above the leaf level
  # stay as they are.
  set upper {}
  foreach net [clock_upper_nets] {
    dict set upper [$net getName] 1
  }
  set handle [open $pnr_dir/${stage}_drc.rpt]
  set report [read $handle]
  close $handle
  set retry {}
  foreach name $open_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set retry $name 1
    }
  }
  set areas {}
  set dbu [$block getDbUnitsPerMicron]
  # nets with wire this far from a violation, in um, are routed again too
  set margin 1.0
  if {[info exists ::env(HELD_AREA_MARGIN)]} {
    set margin $::env(HELD_AREA_MARGIN)
  }
  foreach {line x1 y1 x2 y2} [regexp -all -inline -line \
      {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    lappend areas [list [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
      [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
  }
  foreach {line names} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
    foreach source $names {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $upper $name]} {
        dict set retry $name 1
      }
    }
  }
  if {[dict size $retry] == 0 || ![info exists ::env(HELD_RETRY)] || $::env(HELD_RETRY) eq ""} {
    # Last pass: the router mends the few violations left in place, with
    # every net as wired. The clock report shows whether it moved a clock
    # wire above the leaf level.
    set_thread_count $thread_count
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $pnr_dir/${stage}_mend_drc.rpt
    drt::check_drc -output_file $pnr_dir/${stage}_drc.rpt
    set handle [open $pnr_dir/${stage}_drc.rpt]
    set left [regexp -all -line {^violation type} [read $handle]]
    close $handle
    if {$left > 0} {
      stop_flow "$left rule violations after routing the listed nets and mending in place"
    }
    puts "$stage: $violations rule violations mended in place by the router"
  } else {
    # The next pass starts from this wiring, with the nets beside the
    # violations unwired, and routes those alone. Every other net with wire
    # within the area margin of a violation (1 um, more in late passes), but
    # for clock nets above the leaf level, is routed again with them to give
    # the router room.
    set handle [open $::env(HELD_RETRY).txt w]
    foreach name [dict keys $retry] {
      odb::dbWire_destroy [[$block findNet $name] getWire]
      puts $handle "$name\tretry"
    }
    close $handle
    write_db $::env(HELD_RETRY).odb
    set handle [open $::env(HELD_RETRY)_cells.txt w]
    foreach area $areas {
      puts $handle "area $area"
    }
    close $handle
    puts "$stage: $violations rule violations, [dict size $retry] nets beside them to route again"
    exit 2
  }
}

# The wiring check comes from the tool folder. The router's own clean-up
# is left out, since it would rework the held wires.
if {[info exists ::env(HELD_WIRING_HOOK)]} {
  source $::env(HELD_WIRING_HOOK)
}

# shields beside any clock wire that has none, which only a rerouted leaf
# net can need
reshield $stage
check_supplies

save_checkpoint $stage
extract_for_timing $stage
report_corners
report_design_area
