source flow/settings.tcl
source flow/procs.tcl

open_checkpoint 1_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# padding
set masters [apply_padding]
puts "rules: $padding_sites site of padding each side of [llength $masters] masters with $padding_min_signal_pins or more signal pins:"
foreach master $masters {
  puts "  $master"
}

# reserved tracks
# Track 0 is the first track above the die origin. The side is a multiple of
# four pitches, so the pattern carries on across abutted tiles.
foreach name $reserved_layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set width [$layer getWidth]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
    set span [expr {[$die dy]}]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set span [expr {[$die dx]}]
  }
  if {$step != [$layer getPitch]} {
    stop_flow "$name tracks step $step, the technology pitch is [$layer getPitch]"
  }
  if {$span % ($reserved_track_step * $step) != 0} {
    stop_flow "die side is no multiple of $reserved_track_step $name pitches"
  }
  set reserved 0
  for {set index 0} {$index < $count} {incr index $reserved_track_step} {
    set centre [expr {$origin + $index * $step}]
    set low [expr {$centre - $width / 2}]
    set high [expr {$centre + $width / 2}]
    if {$horizontal} {
      odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
    } else {
      odb::dbObstruction_create $block $layer $low [$die yMin] $high [$die yMax]
    }
    incr reserved
  }
  puts [format "rules: %d of %d %s tracks reserved, first at %.3f um, every %.3f um" \
    $reserved $count $name [expr {double($origin) / $dbu}] [expr {double($reserved_track_step * $step) / $dbu}]]
}

# layers
set_routing_layers -signal $signal_layers -clock $signal_layers

save_checkpoint 2_rules
