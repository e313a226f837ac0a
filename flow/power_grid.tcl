source flow/settings.tcl
source flow/procs.tcl

open_checkpoint 3_taps
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# strap offsets
# Every M5 strap is centred on an M7 track that is not reserved, so that the
# stacks up to M8 can sit in its middle.
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_step
set core_x1 [$core xMin]
set index [expr {int(ceil(double($core_x1 + $dbu - $m7_origin) / $m7_step))}]
while {$index % $reserved_track_step != $reserved_track_step / 2} {
  incr index
}
set first_centre [expr {double($m7_origin + $index * $m7_step) / $dbu}]
set m5_offset [expr {$first_centre - double($core_x1) / $dbu - $m5_strap_width / 2}]
set m5_pitch_tracks [expr {round($strap_pitch * $dbu / $m7_step)}]
set pair_tracks [expr {($m5_strap_width + $m5_strap_spacing) * $dbu / $m7_step}]
if {$m5_pitch_tracks % $reserved_track_step != 0 || $pair_tracks != round($pair_tracks) || round($pair_tracks) % $reserved_track_step == 0} {
  stop_flow "M5 strap pitch or pair spacing puts a strap centre on a reserved M7 track"
}

# grid
proc build_grid {m5_offset} {
  set half_pitch [expr {$::strap_pitch / 2}]
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $::rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $::rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $::m5_strap_width -spacing $::m5_strap_spacing \
    -pitch $::strap_pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M8 -width $::m8_strap_width -spacing [expr {$half_pitch - $::m8_strap_width}] \
    -pitch $::strap_pitch -offset 1.0
  add_pdn_stripe -grid core -layer M9 -width $::m9_strap_width -spacing [expr {$half_pitch - $::m9_strap_width}] \
    -pitch $::strap_pitch -offset 1.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
  define_pdn_grid -name banks -macro -cells $::sram_master -voltage_domains CORE \
    -halo [list $::macro_halo $::macro_halo $::macro_halo $::macro_halo]
  add_pdn_connect -grid banks -layers {M4 M5}
  pdngen
}

proc first_m5_centre {} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5" && [$sbox getDY] > [$sbox getDX]} {
        lappend centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      }
    }
  }
  return [lindex [lsort -integer $centres] 0]
}

# The generator counts the offset from its own origin, so the first strap is
# measured and the grid built again where it missed its track.
build_grid $m5_offset
set shift [expr {[first_m5_centre] - round($first_centre * $dbu)}]
if {$shift != 0} {
  pdngen -ripup
  pdngen -reset
  build_grid [expr {$m5_offset - double($shift) / $dbu}]
}
if {[first_m5_centre] != round($first_centre * $dbu)} {
  stop_flow "first M5 strap centre at [first_m5_centre], wanted $first_centre um"
}

# M5 to M8 stacks
# The grid generator cannot land on minimum-width M6 and M7, and wider shapes
# there would reach into reserved tracks, so each M5 and M8 crossing gets
# single-cut stacks on free M6 and M7 tracks, with pads sized to the minimum
# area.
proc free_tracks {layer low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set tracks {}
  set first [expr {int(ceil(double($low - $origin) / $step))}]
  for {set index $first} {$origin + $index * $step <= $high} {incr index} {
    if {$index % $::reserved_track_step != 0} {
      lappend tracks [expr {$origin + $index * $step}]
    }
  }
  return $tracks
}

proc nearest {values centre count spacing} {
  set ordered {}
  foreach value $values {
    lappend ordered [list [expr {abs($value - $centre)}] $value]
  }
  set chosen {}
  foreach entry [lsort -integer -index 0 $ordered] {
    set value [lindex $entry 1]
    set clear 1
    foreach other $chosen {
      if {abs($other - $value) < $spacing} {
        set clear 0
      }
    }
    if {$clear} {
      lappend chosen $value
    }
    if {[llength $chosen] == $count} {
      break
    }
  }
  return [lsort -integer $chosen]
}

set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m6_width [$m6 getWidth]
set m7_width [$m7 getWidth]
set pad_half [expr {int(ceil(double([$m6 getArea]) / $m6_width / 2 / 4)) * 4}]
set enclosure [expr {[[$via78 getBBox] yMax]}]
set m5_cut_half [expr {[[$via56 getBBox] xMax]}]
set stack_spacing [expr {2 * [$m6 getPitch]}]
set stack_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m5_straps {}
  set m8_straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "M5" && [$sbox getDY] > [$sbox getDX]} {
        lappend m5_straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } elseif {$layer eq "M8"} {
        lappend m8_straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach m5 $m5_straps {
    lassign $m5 x1 y1 x2 y2
    set columns [free_tracks M7 [expr {$x1 + $m5_cut_half}] [expr {$x2 - $m5_cut_half}]]
    if {[llength $columns] == 0} {
      stop_flow "no free M7 track over the $net_name M5 strap at [expr {double($x1) / $dbu}]"
    }
    set x [lindex [nearest $columns [expr {($x1 + $x2) / 2}] 1 0] 0]
    foreach m8 $m8_straps {
      lassign $m8 sx1 sy1 sx2 sy2
      if {$sx1 > $x || $sx2 < $x || $sy1 < $y1 || $sy2 > $y2} {
        continue
      }
      set rows [free_tracks M6 [expr {$sy1 + $enclosure}] [expr {$sy2 - $enclosure}]]
      set rows [nearest $rows [expr {($sy1 + $sy2) / 2}] $stacks_per_crossing $stack_spacing]
      if {[llength $rows] < $stacks_per_crossing} {
        stop_flow "too few free M6 tracks in the $net_name M8 strap at [expr {double($sy1) / $dbu}]"
      }
      foreach y $rows {
        odb::dbSBox_create $swire $via56 $x $y STRIPE
        odb::dbSBox_create $swire $via67 $x $y STRIPE
        odb::dbSBox_create $swire $via78 $x $y STRIPE
        odb::dbSBox_create $swire $m6 [expr {$x - $pad_half}] [expr {$y - $m6_width / 2}] \
          [expr {$x + $pad_half}] [expr {$y + $m6_width / 2}] STRIPE
        incr stack_count
      }
      odb::dbSBox_create $swire $m7 [expr {$x - $m7_width / 2}] [expr {[lindex $rows 0] - $pad_half}] \
        [expr {$x + $m7_width / 2}] [expr {[lindex $rows end] + $pad_half}] STRIPE
    }
  }
}
puts "power grid: $stack_count single-cut stacks from M5 to M8"

check_supplies
save_checkpoint 4_power_grid
