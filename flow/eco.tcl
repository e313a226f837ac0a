source flow/settings.tcl
source flow/procs.tcl

foreach name {ECO_STEP ECO_START ECO_PATCH_DIR} {
  if {![info exists ::env($name)]} {
    stop_flow "$name is not set"
  }
}
set step $::env(ECO_STEP)
set patch_dir $::env(ECO_PATCH_DIR)
set edit_db $pnr_dir/eco_edit.odb
set changed_file $pnr_dir/eco_changed_nets.txt

# metal-only change on the start's routed database
# Spares take the patch, ties are cut, and only nets whose connections
# change lose their wires. No cell is added, removed, moved or resized.
if {$step eq "edit"} {
  read_db $::env(ECO_START)
  set block [ord::get_db_block]
  set changed {}
  set removed [dict create]

  proc changed_net {net {lost 0}} {
    if {$net eq "NULL"} {
      return
    }
    if {[lsearch -exact $::changed [$net getName]] < 0} {
      lappend ::changed [$net getName]
    }
    if {$lost} {
      dict incr ::removed [$net getName]
    }
  }

  proc eco_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      stop_flow "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      stop_flow "no pin $inst_name/$pin"
    }
    $inst setDoNotTouch 0
    return $iterm
  }

  proc eco_cut {inst_name pin net_name} {
    set iterm [eco_iterm $inst_name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      stop_flow "$inst_name/$pin is not on $net_name"
    }
    changed_net $net 1
    release_net $net
    $iterm disconnect
  }

  # a tie net is dont_touch; it is released for the cut and held again after
  set released {}
  proc release_net {net} {
    if {[$net isDoNotTouch]} {
      lappend ::released [$net getName]
      $net setDoNotTouch 0
    }
  }

  proc eco_connect {inst_name pin net_name state} {
    set iterm [eco_iterm $inst_name $pin]
    if {[$iterm getNet] ne "NULL"} {
      changed_net [$iterm getNet] 1
      release_net [$iterm getNet]
      $iterm disconnect
    }
    if {$net_name eq ""} {
      return
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      if {$state ne "created"} {
        stop_flow "no net $net_name"
      }
      set net [odb::dbNet_create $::block $net_name]
    }
    $iterm connect $net
    changed_net $net
  }

  source $patch_dir/eco_edits.tcl
  foreach name [lsort -unique $released] {
    [$block findNet $name] setDoNotTouch 1
  }

  # A net that only gains pins keeps its wiring, and the router adds the
  # branches. A net that loses a pin is routed anew, since its old wire
  # would still touch the pin.
  set handle [open $changed_file w]
  set unwired 0
  foreach name $changed {
    set net [$block findNet $name]
    if {[dict exists $removed $name]} {
      set kind rerouted
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
      }
    } elseif {[$net getWire] ne "NULL"} {
      set kind extended
    } else {
      set kind created
    }
    puts $handle "$name\t$kind"
  }
  close $handle
  puts "eco edit: [llength $changed] nets changed, $unwired wires removed"
  write_db $edit_db
  write_def $pnr_dir/eco_edit.def
  exit 0
}

# routing of the changed nets alone
# Every other routed net becomes special, its wires and vias copied into
# special boxes, so that the router takes them as fixed metal and moves
# none of them. Clock wires on M1 to M5 get an obstruction one track wide
# on each side across the layer's direction, which keeps a free track
# between them and any new wire that runs beside them.
if {$step eq "route"} {
  read_db $edit_db
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set changed {}
  set extended {}
  set handle [open $changed_file]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] name kind
    lappend changed $name
    if {$kind eq "extended"} {
      lappend extended $name
    }
  }
  close $handle
  set clock_layers {M1 M2 M3 M4 M5}
  # Pin access stubs and patches are shorter than this and keep no track,
  # since a track held beside them can close the only way into a
  # neighbouring pin of the same register.
  set clock_run_min [expr {round(0.5 * [$block getDbUnitsPerMicron])}]

  # windows round the pins that the patch connects
  # A register's clock pin lies a track or two from its data pin, so the
  # way up from a changed pin may pass its own clock wire for a short run.
  set pin_reach [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  set pin_windows {}
  foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
      set pin_box [$iterm getBBox]
      lappend pin_windows [list [expr {[$pin_box xMin] - $pin_reach}] [expr {[$pin_box yMin] - $pin_reach}] \
        [expr {[$pin_box xMax] + $pin_reach}] [expr {[$pin_box yMax] + $pin_reach}]]
    }
  }

  # an obstruction box less the pin windows, cut along the layer's direction
  proc outside_pins {box direction} {
    lassign $box x1 y1 x2 y2
    set axis [expr {$direction eq "HORIZONTAL" ? 0 : 1}]
    set low [lindex $box $axis]
    set high [lindex $box [expr {$axis + 2}]]
    set cuts {}
    foreach window $::pin_windows {
      lassign $window wx1 wy1 wx2 wy2
      if {$wx1 < $x2 && $wx2 > $x1 && $wy1 < $y2 && $wy2 > $y1} {
        lappend cuts [list [lindex $window $axis] [lindex $window [expr {$axis + 2}]]]
      }
    }
    set pieces {}
    set start $low
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_low cut_high
      if {$cut_low > $start} {
        lappend pieces [list $start [expr {min($cut_low, $high)}]]
      }
      set start [expr {max($start, $cut_high)}]
    }
    if {$start < $high} {
      lappend pieces [list $start $high]
    }
    set boxes {}
    foreach piece $pieces {
      lassign $piece from to
      if {$axis == 0} {
        lappend boxes [list $from $y1 $to $y2]
      } else {
        lappend boxes [list $x1 $from $x2 $to]
      }
    }
    return $boxes
  }

  set held 0
  set shape [odb::dbShape]
  set obstructions 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set boxes {}
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend boxes [list via $via {*}[$shape getViaXY]]
      } else {
        set layer [$shape getTechLayer]
        lappend boxes [list box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        if {$clock && [$layer getName] in $clock_layers && $length >= $clock_run_min} {
          set pitch [$layer getPitch]
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set grow [list 0 $pitch]
          } else {
            set grow [list $pitch 0]
          }
          lassign $grow grow_x grow_y
          set box [list [expr {[$shape xMin] - $grow_x}] [expr {[$shape yMin] - $grow_y}] \
            [expr {[$shape xMax] + $grow_x}] [expr {[$shape yMax] + $grow_y}]]
          foreach piece [outside_pins $box [$layer getDirection]] {
            odb::dbObstruction_create $block $layer {*}$piece
            incr obstructions
          }
        }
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
  puts "eco route: $held nets held as special wiring, $obstructions clock wire obstructions, [llength $changed] nets to route"

  set_thread_count $thread_count
  set_routing_layers -signal M2-M5
  global_route -verbose
  set seed 0
  if {[info exists ::env(ECO_ROUTE_SEED)]} {
    set seed $::env(ECO_ROUTE_SEED)
  }
  detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -or_seed $seed \
    -output_drc $pnr_dir/eco_route_drc.rpt -verbose 1
  write_def $pnr_dir/eco_route.def
  exit 0
}

# the routed changed nets into the edited database, then the final views
if {$step eq "merge"} {
  source flow/corners.tcl
  open_checkpoint_corners eco_edit
  set block [ord::get_db_block]
  set changed {}
  set extended {}
  set handle [open $changed_file]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] name kind
    lappend changed $name
    if {$kind eq "extended"} {
      lappend extended $name
    }
  }
  close $handle

  # upper shapes of the extended nets before and after
  proc upper_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return $shapes
    }
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getTopLayer] getName] ni {M1 M2 M3 M4 M5}} {
          lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
        }
      } elseif {[[$shape getTechLayer] getName] ni {M1 M2 M3 M4 M5}} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    return [lsort $shapes]
  }
  set before [dict create]
  foreach name $extended {
    dict set before $name [upper_shapes [$block findNet $name]]
  }
  source $pnr_dir/eco_wires.tcl
  set moved {}
  foreach name $extended {
    set after [upper_shapes [$block findNet $name]]
    if {[dict get $before $name] ne $after} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    stop_flow "extended nets whose wiring above M5 changed: $moved"
  }
  set routed 0
  set single_pin 0
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      incr routed
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr single_pin
    } else {
      stop_flow "changed net $name has pins but no wiring"
    }
  }
  puts "eco merge: $routed of [llength $changed] changed nets wired, $single_pin left with one pin"

  drt::check_drc -output_file $pnr_dir/eco_drc.rpt
  set handle [open $pnr_dir/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  if {$violations > 0} {
    stop_flow "$violations rule violations after the change"
  }
  if {[info exists ::env(ECO_WIRING_HOOK)]} {
    source $::env(ECO_WIRING_HOOK)
  }

  save_checkpoint 13_finish
  write_db $pnr_dir/final.odb
  write_def $pnr_dir/final.def
  write_verilog $pnr_dir/final.v
  extract_for_timing 13_finish
  report_corners
  puts "changed nets, worst slew and load"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  exit 0
}

stop_flow "unknown step $step"
