proc read_slow_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc open_checkpoint {name} {
  set_thread_count $::thread_count
  read_slow_libraries
  read_db $::pnr_dir/$name.odb
  read_func_sdc
  source $::platform_dir/setRC.tcl
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}

proc save_checkpoint {name} {
  file mkdir $::pnr_dir
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
  write_verilog $::pnr_dir/$name.v
}

proc stop_flow {message} {
  puts "FLOW-STOP: $message"
  exit 1
}

# A pattern that matches nothing is only a warning to the timer, so every
# warning raised while the constraints are read stops the flow.
proc read_func_sdc {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $::func_sdc_file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    stop_flow "constraints $::func_sdc_file: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $log]
  if {$warnings > 0} {
    stop_flow "constraints $::func_sdc_file: $warnings warnings while reading"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  set count [regexp -all -line {^(Warning|\[WARNING)} $log]
  if {$count > 0} {
    stop_flow "check_setup: $count findings (unconstrained endpoints, unclocked registers or loops)"
  }
  puts "check_setup: clean"
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# inside the core, on the manufacturing grid, fixed, apart, and with the pins
# on a vertical edge (R0 or its mirror)
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [macro_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {![$inst isPlaced] || [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      puts "macro $name: placement status [$inst getPlacementStatus]"
      incr faults
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      puts "macro $name: outside the core"
      incr faults
    }
    if {$x1 % $grid || $y1 % $grid} {
      puts "macro $name: off the manufacturing grid"
      incr faults
    }
    if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
      puts "macro $name: orientation [$inst getOrient] turns its pins off a vertical edge"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        puts "macro $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
  }
  if {$faults > 0} {
    stop_flow "$faults macro placement faults"
  }
  puts "macros: [llength $boxes] legal"
}

proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts $message
      incr faults
    }
  }
  if {$faults > 0} {
    stop_flow "$faults supply faults"
  }
  puts "supplies: every supply pin connected, grids of VDD and VSS whole"
}

proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
      incr count
    }
  }
  return $count
}

proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE" && [signal_pin_count $master] >= $::padding_min_signal_pins} {
        lappend masters [$master getName]
      }
    }
  }
  return [lsort $masters]
}

proc apply_padding {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left $::padding_sites -right $::padding_sites
  return $masters
}
