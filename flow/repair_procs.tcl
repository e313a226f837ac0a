# Repairs after the shields are laid change cells only. Their wiring is done
# in a second session that holds every other wire (held_route.tcl), so each
# repair session records what it changed.

# instance state: master, location and orientation
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# net state: the pins it joins
proc net_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# Two masters of one footprint and equal pin shapes need no new wiring, as
# a threshold voltage swap.
proc same_pins {old_name new_name} {
  set key "$old_name $new_name"
  if {[info exists ::same_pins_cache($key)]} {
    return $::same_pins_cache($key)
  }
  set db [ord::get_db]
  set old [$db findMaster $old_name]
  set new [$db findMaster $new_name]
  set same [expr {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]}]
  if {$same} {
    foreach mterm [$old getMTerms] {
      set twin [$new findMTerm [$mterm getName]]
      if {$twin eq "NULL" || [pin_boxes $mterm] ne [pin_boxes $twin]} {
        set same 0
        break
      }
    }
  }
  set ::same_pins_cache($key) $same
  return $same
}

proc pin_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}

# Cells that stood before the repair and kept their master are locked while
# the new and resized ones are legalised, so only those move.
proc lock_standing {states} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $states $name]} {
      continue
    }
    if {[lindex [dict get $states $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed, or whose cells are new, moved or changed pin
# shapes, lose their wiring and are listed for the router. Each is listed
# with its kind: clock (a net of a clock tree), or signal.
proc record_changes {cells_before nets_before changed_file} {
  set block [ord::get_db_block]
  set touched {}
  set moved 0
  set resized 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
      dict set touched $name 1
      incr added
      continue
    }
    set was [dict get $cells_before $name]
    if {$was eq $now} {
      continue
    }
    if {[lrange $was 1 end] ne [lrange $now 1 end]} {
      dict set touched $name 1
      incr moved
    } elseif {![same_pins [lindex $was 0] [lindex $now 0]]} {
      dict set touched $name 1
      incr resized
    }
  }
  set handle [open [file rootname $changed_file]_cells.txt w]
  foreach name [dict keys $touched] {
    puts $handle $name
  }
  close $handle
  set nets_after [net_states]
  set handle [open $changed_file w]
  set changed 0
  set clock_nets 0
  set unwired 0
  dict for {name pins} $nets_after {
    set change [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]

    # The resizer drops the wiring of some nets whose cells it swapped for
    # another threshold voltage, though the pins stay.
    if {!$change && [llength $pins] > 1 && [[$block findNet $name] getWire] eq "NULL"} {
      set change 1
      incr unwired
    }
    if {!$change} {
      foreach pin $pins {
        set inst_name [join [lrange [split $pin /] 0 end-1] /]
        if {[dict exists $touched $inst_name]} {
          set change 1
          break
        }
      }
    }
    if {!$change} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    if {$kind eq "clock"} {
      incr clock_nets
    }
    puts $handle "$name\t$kind"
    incr changed
  }
  close $handle
  puts [format "changes: %d cells added, %d moved, %d with new pin shapes; %d nets to route, %d of them clock nets, %d unwired by the repair" \
    $added $moved $resized $changed $clock_nets $unwired]
  return [list $added $moved $resized $changed $clock_nets]
}

# Cells on each side of which the padding is short: a padded cell and its
# neighbour in the row, closer than the padding of both allows. The
# legalizer keeps only the padding of the cells that it moves, so a moved
# cell can come to abut a locked padded one.
proc padding_shortfalls {} {
  set padded {}
  foreach name [padded_masters] {
    dict set padded $name 1
  }
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] $inst]
  }
  set short {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells [expr {$index - 1}]] lx1 lx2 lpadded left
      lassign [lindex $cells $index] x1 x2 padded_cell cell
      if {!$lpadded && !$padded_cell} {
        continue
      }
      set need [expr {$site * $::padding_sites * ($lpadded + $padded_cell)}]
      if {$x1 - $lx2 < $need} {
        lappend short $left $cell
      }
    }
  }
  return [lsort -unique $short]
}
