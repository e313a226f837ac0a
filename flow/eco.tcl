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

# the start as the patch and the checks read it
if {$step eq "start"} {
  read_db $::env(ECO_START)
  write_verilog $pnr_dir/eco_start.v
  write_def $pnr_dir/eco_start.def
  exit 0
}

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
