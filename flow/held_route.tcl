source flow/settings.tcl
source flow/procs.tcl
source flow/clock_procs.tcl

# Routes the listed nets of a database with every other wire held. The
# router moves neighbours and clock wires to make way, and neither dont_touch
# nor FIXED wiring stops it, so in this scratch session every other wired
# net becomes special wiring, which it must route round. The result is
# written as DEF, from which held_wires.py takes the listed nets' wiring.
foreach name {HELD_DB HELD_CHANGED HELD_CELLS HELD_ROUTED HELD_DEF} {
  if {![info exists ::env($name)]} {
    stop_flow "$name is not set"
  }
}
set bottom_layer M2
set top_layer M7
if {[info exists ::env(HELD_LAYERS)]} {
  lassign [split $::env(HELD_LAYERS) -] bottom_layer top_layer
}

read_db $::env(HELD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed {}
set handle [open $::env(HELD_CHANGED)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne ""} {
    dict set changed [lindex [split $line \t] 0] listed
  }
}
close $handle
if {[dict size $changed] == 0} {
  puts "held route: no net to route"
  close [open $::env(HELD_ROUTED) w]
  write_def $::env(HELD_DEF)
  exit 0
}

# A free track stays beside every clock wire of 0.5 um or more, as the
# tree's own rule keeps it, so that a new wire does not couple to the
# clock. Pin access stubs are shorter and keep none, since a track held
# beside them can close the only way into a neighbouring pin.
set clock_run_min [expr {round(0.5 * $dbu)}]

# windows round the pins of the listed nets
# A register's clock pin lies a track or two from its data pin, so the way
# up from a listed pin may pass its own clock wire for a short run. The
# windows are kept in bins of 5 um for the search.
set pin_reach [expr {round(0.3 * $dbu)}]
set bin [expr {5 * $dbu}]
set windows {}
dict for {name _} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop_flow "no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set window [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
      [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
    for {set bx [expr {[lindex $window 0] / $bin}]} {$bx <= [lindex $window 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $window 1] / $bin}]} {$by <= [lindex $window 3] / $bin} {incr by} {
        dict lappend windows "$bx $by" $window
      }
    }
  }
}

# an obstruction box less the pin windows, cut along the layer's direction
proc outside_pins {box direction} {
  lassign $box x1 y1 x2 y2
  set axis [expr {$direction eq "HORIZONTAL" ? 0 : 1}]
  set low [lindex $box $axis]
  set high [lindex $box [expr {$axis + 2}]]
  set cuts {}
  for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
    for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
      if {![dict exists $::windows "$bx $by"]} {
        continue
      }
      foreach window [dict get $::windows "$bx $by"] {
        lassign $window wx1 wy1 wx2 wy2
        if {$wx1 < $x2 && $wx2 > $x1 && $wy1 < $y2 && $wy2 > $y1} {
          lappend cuts [list [lindex $window $axis] [lindex $window [expr {$axis + 2}]]]
        }
      }
    }
  }
  set boxes {}
  set from $low
  foreach cut [lsort -integer -index 0 [lsort -unique $cuts]] {
    lassign $cut cut_low cut_high
    if {$cut_low > $from} {
      set to [expr {min($cut_low, $high)}]
      lappend boxes [expr {$axis == 0 ? [list $from $y1 $to $y2] : [list $x1 $from $x2 $to]}]
    }
    set from [expr {max($from, $cut_high)}]
  }
  if {$from < $high} {
    lappend boxes [expr {$axis == 0 ? [list $from $y1 $high $y2] : [list $x1 $from $x2 $high]}]
  }
  return $boxes
}

# cells that are new, moved or resized
# A held wire over one of their pins would shut it in, so a signal net with
# wire or via on M1 or M2 within 0.1 um of such a pin is routed anew too.
set cell_bins {}
set cell_margin [expr {round(0.1 * $dbu)}]
set area_bins {}
set handle [open $::env(HELD_CELLS)]
while {[gets $handle name] >= 0} {
  if {$name eq ""} {
    continue
  }
  if {[lindex $name 0] eq "area"} {
    set area [lrange $name 1 4]
    for {set bx [expr {[lindex $area 0] / $bin}]} {$bx <= [lindex $area 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $area 1] / $bin}]} {$by <= [lindex $area 3] / $bin} {incr by} {
        dict lappend area_bins "$bx $by" $area
      }
    }
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop_flow "no cell $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set area [list [expr {[$box xMin] - $cell_margin}] [expr {[$box yMin] - $cell_margin}] \
      [expr {[$box xMax] + $cell_margin}] [expr {[$box yMax] + $cell_margin}]]
    for {set bx [expr {[lindex $area 0] / $bin}]} {$bx <= [lindex $area 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $area 1] / $bin}]} {$by <= [lindex $area 3] / $bin} {incr by} {
        dict lappend cell_bins "$bx $by" $area
      }
    }
  }
}
close $handle

proc over_cell {x1 y1 x2 y2 {bins cell_bins}} {
  upvar #0 $bins found
  for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
    for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
      if {![dict exists $found "$bx $by"]} {
        continue
      }
      foreach area [dict get $found "$bx $by"] {
        lassign $area ax1 ay1 ax2 ay2
        if {$ax1 < $x2 && $ax2 > $x1 && $ay1 < $y2 && $ay2 > $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

dict for {name kind} $changed {
  set net [$block findNet $name]
  if {$kind eq "freed" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set upper {}
foreach net [clock_upper_nets] {
  dict set upper [$net getName] 1
}

# every other wired net held as special wiring
set held 0
set freed 0
set obstructions 0
set shape [odb::dbShape]
set low_layers {M1 M2}
set pending_obstructions {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set boxes {}
  set net_obstructions {}
  set blocking 0
  set near [expr {[dict size $area_bins] > 0 && ![dict exists $upper [$net getName]]}]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend boxes [list via $via {*}[$shape getViaXY]]
      if {!$clock && [[$via getBottomLayer] getName] in $low_layers \
          && [over_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set blocking 1
      }
      if {$near && [over_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] area_bins]} {
        set blocking 1
      }
      continue
    }
    set layer [$shape getTechLayer]
    lappend boxes [list box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {!$clock && [$layer getName] in $low_layers \
        && [over_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      set blocking 1
    }
    if {$near && [over_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] area_bins]} {
      set blocking 1
    }
    set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
    if {$clock && $length >= $clock_run_min && [$layer getRoutingLevel] > 0} {
      set pitch [$layer getPitch]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set box [list [$shape xMin] [expr {[$shape yMin] - $pitch}] [$shape xMax] [expr {[$shape yMax] + $pitch}]]
      } else {
        set box [list [expr {[$shape xMin] - $pitch}] [$shape yMin] [expr {[$shape xMax] + $pitch}] [$shape yMax]]
      }
      lappend net_obstructions [list $layer $box]
    }
  }
  if {$blocking} {
    dict set changed [$net getName] freed
    odb::dbWire_destroy $wire
    incr freed
    continue
  }
  foreach entry $net_obstructions {
    lassign $entry layer box
    foreach piece [outside_pins $box [$layer getDirection]] {
      odb::dbObstruction_create $block $layer {*}$piece
      incr obstructions
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    if {[lindex $box 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $box 1] [lindex $box 2] [lindex $box 3] NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $box 1 end] NONE
    }
  }
  incr held
}
puts "held route: $held nets held as special wiring, $obstructions clock wire obstructions, [dict size $changed] nets to route, $freed of them over a changed cell"
set handle [open $::env(HELD_ROUTED) w]
dict for {name kind} $changed {
  puts $handle "$name\t[expr {$kind eq "freed" ? "freed" : "listed"}]"
}
close $handle

set_thread_count $thread_count
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(HELD_DEF).drc.rpt -verbose 1
write_def $::env(HELD_DEF)
