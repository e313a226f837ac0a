# Wiring check of the ECO's layout, as the route hook makes it but without
# finish_route, which would rework wires that the change must keep. Rings
# through the wide clock gates' strapped CLK pins pass, as there.
utl::redirectStringBegin
set total [check_wiring -verbose]
set wiring_log [utl::redirectStringEnd]
puts -nonewline $wiring_log

proc strapped_clock_pin {iterm} {
  if {![regexp {^ICGx} [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
    return 0
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M2"} {
        return 1
      }
    }
  }
  return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rings 0
foreach {line net_name layer x y} [regexp -all -inline -line {^Loop (\S+) (M1) \(([-0-9.]+), ([-0-9.]+)\)$} $wiring_log] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]
        && [strapped_clock_pin $iterm]} {
      incr rings
      break
    }
  }
}
set faults [expr {$total - $rings}]
puts "wiring: $rings rings through clock gate pins, $faults other faults"
if {$faults > 0} {
  stop_flow "$faults wiring faults after the change"
}
