source flow/settings.tcl
source flow/procs.tcl

# Spare cells for metal-only changes, placed after global placement.
# Specification, section Spare cells, derives the grid, the group and the
# reach. Combinational spares and ties are dont_touch at once; the spare
# flip-flops are marked after the clock tree is built, since the tree
# builder does not take a dont_touch register as a sink.
open_checkpoint 6_global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# rows and obstacles
# Each row is kept by its y with its x extent and orientation. Fixed cells
# (taps, macros) and placement blockages are obstacles, kept by row.
set rows {}
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $rows]]

set obstacles {}
proc add_obstacle {x1 y1 x2 y2} {
  foreach y $::row_ys {
    if {$y + $::row_height > $y1 && $y < $y2} {
      dict lappend ::obstacles $y [list $x1 $x2]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# group rows: the masters in each row and the row's width with gaps
proc row_layout {rows} {
  set layout {}
  set width 0
  foreach row $rows {
    set cells {}
    set row_width 0
    foreach {label base} $row {
      set master [$::db findMaster ${base}_ASAP7_75t_$::spare_flavour]
      if {$master eq "NULL"} {
        stop_flow "no master ${base}_ASAP7_75t_$::spare_flavour"
      }
      lappend cells [list $label $master]
      incr row_width [expr {[$master getWidth] + $::spare_gap_sites * $::site_width}]
    }
    incr row_width [expr {-$::spare_gap_sites * $::site_width}]
    lappend layout $cells
    set width [expr {max($width, $row_width)}]
  }
  return [list $layout $width [expr {[llength $layout] * $::row_height}]]
}
lassign [row_layout $spare_rows] plain_rows plain_width plain_height
lassign [row_layout [concat $spare_rows [list $spare_pclk_row]]] pclk_rows pclk_width pclk_height
proc use_layout {kind} {
  if {$kind eq "pclk"} {
    set ::group_rows $::pclk_rows
    set ::group_width $::pclk_width
    set ::group_height $::pclk_height
  } else {
    set ::group_rows $::plain_rows
    set ::group_width $::plain_width
    set ::group_height $::plain_height
  }
}
use_layout plain

# Is the box from x, with its bottom on row y_index, inside rows and clear?
proc box_free {x y_index} {
  set x2 [expr {$x + $::group_width}]
  for {set r 0} {$r < [llength $::group_rows]} {incr r} {
    set y [lindex $::row_ys [expr {$y_index + $r}]]
    if {$y eq ""} {
      return 0
    }
    if {$r > 0 && $y != [lindex $::row_ys [expr {$y_index + $r - 1}]] + $::row_height} {
      return 0
    }
    set inside 0
    foreach segment [dict get $::rows $y] {
      lassign $segment sx1 sx2
      if {$x >= $sx1 && $x2 <= $sx2} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $::obstacles $y]} {
      foreach interval [dict get $::obstacles $y] {
        lassign $interval ox1 ox2
        if {$ox1 < $x2 && $ox2 > $x} {
          return 0
        }
      }
    }
  }
  return 1
}

# The nearest free box to a point, searched outward by Manhattan distance.
proc place_group {cx cy} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {$cx - $::group_width / 2}]
  set x0 [expr {[$core xMin] + round(double($x0 - [$core xMin]) / $::site_width) * $::site_width}]
  set y0 [expr {$cy - $::group_height / 2}]
  set best_index 0
  set best_gap ""
  for {set i 0} {$i < [llength $::row_ys]} {incr i} {
    set gap [expr {abs([lindex $::row_ys $i] - $y0)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best_gap $gap
      set best_index $i
    }
  }
  set reach [expr {round($::spare_search_um * $::dbu)}]
  set x_steps [expr {$reach / $::site_width}]
  set y_steps [expr {$reach / $::row_height}]
  set candidates {}
  for {set dy -$y_steps} {$dy <= $y_steps} {incr dy} {
    for {set dx -$x_steps} {$dx <= $x_steps} {incr dx} {
      set distance [expr {abs($dx) * $::site_width + abs($dy) * $::row_height}]
      if {$distance <= $reach} {
        lappend candidates [list $distance $dx $dy]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance dx dy
    set index [expr {$best_index + $dy}]
    set x [expr {$x0 + $dx * $::site_width}]
    if {$index < 0 || $x < [$core xMin] || $x + $::group_width > [$core xMax]} {
      continue
    }
    if {[box_free $x $index]} {
      return [list $x $index]
    }
  }
  return {}
}

# group points
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set steps [expr {int(floor(($core_x2 - $core_x1) / $spare_pitch))}]
set offset_x [expr {($core_x2 - $core_x1 - $steps * $spare_pitch) / 2}]
set steps_y [expr {int(floor(($core_y2 - $core_y1) / $spare_pitch))}]
set offset_y [expr {($core_y2 - $core_y1 - $steps_y * $spare_pitch) / 2}]

set keepouts {}
foreach macro [macro_instances] {
  set box [$macro getBBox]
  lappend keepouts [list \
    [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
proc kept_out {x y} {
  foreach box $::keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $box
    }
  }
  return {}
}

set points {}
set dropped {}
for {set j 0} {$j <= $steps_y} {incr j} {
  for {set i 0} {$i <= $steps} {incr i} {
    if {($i + $j) % 2} {
      continue
    }
    set x [expr {$core_x1 + $offset_x + $i * $spare_pitch}]
    set y [expr {$core_y1 + $offset_y + $j * $spare_pitch}]
    set box [kept_out $x $y]
    if {$box ne ""} {
      lappend dropped [list $x $y $box]
      continue
    }
    lappend points [list grid $x $y]
  }
}
puts [format "spares: %d grid points, %d dropped on a macro or its halo" [llength $points] [llength $dropped]]

# A dropped point lies closer than the grid pitch to one end of its macro,
# so the sites beyond that end lose their nearest group. Each such end gets
# a group at mid-width just outside the halo.
set end_points {}
foreach entry $dropped {
  lassign $entry x y box
  lassign $box x1 y1 x2 y2
  set mid [expr {($x1 + $x2) / 2}]
  set offset [expr {0.5 + $group_height / 2.0 / $dbu}]
  if {$y - $y1 < $spare_pitch && $y1 - $offset > $core_y1} {
    lappend end_points [list end $mid [expr {$y1 - $offset}]]
  }
  if {$y2 - $y < $spare_pitch && $y2 + $offset < $core_y2} {
    lappend end_points [list end $mid [expr {$y2 + $offset}]]
  }
}
set end_points [lsort -unique $end_points]
puts [format "spares: %d groups beyond macro ends" [llength $end_points]]

# Macro sides: each long side faces logic. Two sides that face each other
# across a channel narrower than two groups with their halos share one
# group in the channel's middle.
set sides {}
foreach box $keepouts {
  lassign $box x1 y1 x2 y2
  set mid [expr {($y1 + $y2) / 2}]
  lappend sides [list $x1 $mid -1] [list $x2 $mid 1]
}
set side_points {}
set used {}
for {set a 0} {$a < [llength $sides]} {incr a} {
  if {$a in $used} {
    continue
  }
  lassign [lindex $sides $a] xa ya da
  set partner ""
  for {set b 0} {$b < [llength $sides]} {incr b} {
    lassign [lindex $sides $b] xb yb db
    if {$b != $a && $db == -$da && abs($yb - $ya) < 1.0 && ($xb - $xa) * $da > 0 \
        && ($xb - $xa) * $da < $pair_channel + 2 * $macro_halo + 1.0} {
      set partner $b
    }
  }
  if {$partner ne ""} {
    lappend used $a $partner
    set x [expr {($xa + [lindex [lindex $sides $partner] 0]) / 2}]
    lappend side_points [list channel $x $ya]
  } else {
    lappend used $a
    set x [expr {$xa + $da * (0.5 + $group_width / 2.0 / $dbu)}]
    if {$x > $core_x1 && $x < $core_x2} {
      lappend side_points [list side $x $ya]
    }
  }
}
puts [format "spares: %d groups beside macro sides" [llength $side_points]]

# groups with pclk flip-flops: the points nearest the centre of the pclk
# registers
set pclk_x 0.0
set pclk_y 0.0
set pclk_count 0
foreach cell [all_registers -clock pclk -cells] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set pclk_x [expr {$pclk_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pclk_y [expr {$pclk_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr pclk_count
}
if {$pclk_count == 0} {
  stop_flow "no pclk register"
}
set pclk_x [expr {$pclk_x / $pclk_count}]
set pclk_y [expr {$pclk_y / $pclk_count}]
set all_points [concat $points $side_points $end_points]
set ranked {}
for {set i 0} {$i < [llength $all_points]} {incr i} {
  lassign [lindex $all_points $i] kind px py
  lappend ranked [list [expr {abs($px - $pclk_x) + abs($py - $pclk_y)}] $i]
}
set pclk_points {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_pclk_groups - 1}]] {
  lappend pclk_points [lindex $entry 1]
}
puts [format "spares: %d pclk registers centred at (%.2f %.2f), pclk flip-flops in %d groups" \
  $pclk_count $pclk_x $pclk_y [llength $pclk_points]]

# insertion
set clk_net [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
set group 0
set cells 0
set group_file [open $pnr_dir/spare_groups.tsv w]
puts $group_file "group\tkind\tpoint_x\tpoint_y\tx\ty"
for {set point_index 0} {$point_index < [llength $all_points]} {incr point_index} {
  lassign [lindex $all_points $point_index] kind px py
  use_layout [expr {$point_index in $pclk_points ? "pclk" : "plain"}]
  set spot [place_group [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]]
  if {$spot eq ""} {
    stop_flow [format "no room for a spare group near (%.2f %.2f)" $px $py]
  }
  lassign $spot x index
  set name [format "%s_g%02d" $spare_prefix $group]
  set tie_high [odb::dbNet_create $block ${name}_tiehi]
  set tie_low [odb::dbNet_create $block ${name}_tielo]
  set insts {}
  for {set r 0} {$r < [llength $group_rows]} {incr r} {
    set y [lindex $row_ys [expr {$index + $r}]]
    set orient [lindex [lindex [dict get $rows $y] 0] 2]
    set cursor $x
    foreach cell [lindex $group_rows $r] {
      lassign $cell label master
      set inst [odb::dbInst_create $block $master ${name}_$label]
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus LOCKED
      incr cursor [expr {[$master getWidth] + $spare_gap_sites * $site_width}]
      lappend insts [list $label $inst]
      incr cells
    }
    add_obstacle $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]
  }
  foreach entry $insts {
    lassign $entry label inst
    set type [lindex [split $label _] 0]
    if {$type eq "tiehi"} {
      [$inst findITerm H] connect $tie_high
    } elseif {$type eq "tielo"} {
      [$inst findITerm L] connect $tie_low
    } elseif {$type eq "sdff"} {
      [$inst findITerm D] connect $tie_low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect [expr {[string match sdff_p* $label] ? $pclk_net : $clk_net}]
      set output [odb::dbNet_create $block [$inst getName]_qn]
      [$inst findITerm QN] connect $output

      # The scan input takes the flop's own output until the chains are
      # stitched, so that it is not left open.
      [$inst findITerm SI] connect $output
    } else {
      set tie [expr {$type in $spare_tied_high ? $tie_high : $tie_low}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
    }
    if {$type ne "sdff"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_high setDoNotTouch 1
  $tie_low setDoNotTouch 1
  puts $group_file [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $kind $px $py \
    [expr {$x / double($dbu)}] [expr {[lindex $row_ys $index] / double($dbu)}]]
  incr group
}
close $group_file
$scan_enable setDoNotTouch 1
puts [format "spares: %d groups, %d cells, group %.3f x %.3f um, with pclk flip-flops %.3f x %.3f um" \
  $group $cells [expr {$plain_width / double($dbu)}] [expr {$plain_height / double($dbu)}] \
  [expr {$pclk_width / double($dbu)}] [expr {$pclk_height / double($dbu)}]]

global_connect
check_constraints
save_checkpoint 6_spares
