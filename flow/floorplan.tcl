source flow/settings.tcl
source flow/procs.tcl

set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_slow_libraries
read_verilog $netlist_file
link_design $design
read_func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# cell areas
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $functional_flop_pattern [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu - $area}]
    incr flop_count
  }
}

# The scan allowance is the exact growth of every swapped flop plus one
# enable buffer for each group of flops that the stitch gives a leaf buffer.
set buffer_master [$db findMaster $scan_buffer]
set buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight] / $dbu / $dbu}]
set scan_area [expr {$scan_area + ceil(double($flop_count) / $scan_tree_fanout) * $buffer_area}]

# die side
set needed_area [expr {$cell_area + $scan_area + $macro_area}]
set core_side [expr {sqrt($needed_area / $target_utilization)}]
set computed_side [expr {ceil(($core_side + 2 * $core_margin) / $side_step) * $side_step}]
puts [format "floorplan: cells %.1f um2, scan allowance %.1f um2 (%d flops), macros %.1f um2" \
  $cell_area $scan_area $flop_count $macro_area]
puts [format "floorplan: core side sqrt(%.1f / %.2f) = %.2f um, plus 2 x %.2f um margin, rounded up to %.2f um steps: %.2f um" \
  $needed_area $target_utilization $core_side $core_margin $side_step $computed_side]
set die_side $computed_side
if {$die_side_frozen > 0} {
  set die_side $die_side_frozen
  puts [format "floorplan: die side frozen at %.2f um" $die_side]
}

# rows
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_x2 [expr {$core_margin + floor(($die_side - 2 * $core_margin) / $site_width) * $site_width}]
set core_y2 [expr {$core_margin + floor(($die_side - 2 * $core_margin) / $row_height) * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin $core_x2 $core_y2]
source $platform_dir/openRoad/make_tracks.tcl
set core_area [expr {($core_x2 - $core_margin) * ($core_y2 - $core_margin)}]
puts [format "floorplan: die %.2f x %.2f um, core %.1f um2, utilization at synthesis %.1f%%" \
  $die_side $die_side $core_area [expr {100.0 * $needed_area / $core_area}]]

# banks
# Each pair faces its pin edges across a channel, so the even bank of a pair
# is mirrored and the odd one keeps its own orientation. The height is
# chosen so that the macro's M4 pins sit on M4 tracks.
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set pin_box [lindex [[lindex [[lindex [$sram getMTerms] 0] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer [[$pin_box getTechLayer] getName]]] getGridPatternY 0] \
  track_origin track_count track_step
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $bank_pattern [$inst getName] -> bank]} {
    stop_flow "no bank number in [$inst getName]"
  }
  lappend banks [list $bank $inst]
}
if {[llength $banks] != 8} {
  stop_flow "expected 8 instances of $sram_master, found [llength $banks]"
}
foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry bank inst
  set pair [expr {$bank / 2}]
  set right_pair [expr {$pair % 2}]
  set top_pair [expr {$pair < 2}]
  if {$right_pair} {
    set odd_x [expr {$core_x2 - $edge_band - $sram_width}]
    set even_x [expr {$odd_x - $pair_channel - $sram_width}]
  } else {
    set even_x [expr {$core_margin + $edge_band}]
    set odd_x [expr {$even_x + $sram_width + $pair_channel}]
  }
  set x [expr {$bank % 2 ? $odd_x : $even_x}]
  set x [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
  if {$top_pair} {
    set y [expr {$core_y2 - $edge_band - $sram_height}]
  } else {
    set y [expr {$core_margin + $edge_band}]
  }
  set y [expr {(round(($y * $dbu + $pin_centre - $track_origin) / $track_step) * $track_step \
    + $track_origin - $pin_centre) / double($dbu)}]
  set orientation [expr {$bank % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: bank %d at (%.3f %.3f) %s" $bank $x $y $orientation]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend matched [list $bit $name]
      }
    }
    if {[llength $matched] == 0} {
      stop_flow "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

proc link_ports {edge direction} {
  set signals {}
  foreach signal {valid side data credit} {
    lappend signals "mesh_${edge}_${direction}_${signal}*"
  }
  return [ports_matching $signals]
}

proc processor_ports {edge} {
  set prefix proc_${edge}
  return [ports_matching [list ${prefix}_req_valid ${prefix}_req_write ${prefix}_req_addr* \
    ${prefix}_req_wdata* ${prefix}_req_ready ${prefix}_rsp_valid ${prefix}_rsp_rdata*]]
}

set apb_inputs [ports_matching {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [ports_matching {apb_prdata* apb_pready apb_pslverr}]
set south_middle [concat $apb_inputs [ports_matching {presetn pclk clk rst_n}] \
  $apb_outputs [ports_matching {scan_en scan_in* scan_out*}]]
set free_middle [lrepeat [llength $south_middle] {}]

# Mesh pins of opposite edges take the same positions, so that abutted tiles
# meet link to link, and every other span of an edge stays empty on the
# opposite edge. A segment is a list of ports (empty names keep a slot free)
# and its kind: a mesh pin every fourth track of the edge's pin layer, or an
# array pin on each reserved track that runs across the edge.
set free_port [lrepeat [llength [processor_ports n]] {}]
set north_segments [list [list [link_ports n out] mesh] [list [processor_ports n] array] \
  [list $free_middle array] [list $free_port array] [list [link_ports n in] mesh]]
set south_segments [list [list [link_ports s in] mesh] [list $free_port array] \
  [list $south_middle array] [list [processor_ports s] array] [list [link_ports s out] mesh]]
set east_segments [list [list [link_ports e out] mesh] [list [processor_ports e] array] \
  [list $free_port array] [list [link_ports e in] mesh]]
set west_segments [list [list [link_ports w in] mesh] [list $free_port array] \
  [list [processor_ports w] array] [list [link_ports w out] mesh]]

proc reserved_layer {edge} {
  set horizontal [expr {$edge eq "east" || $edge eq "west"}]
  foreach name $::reserved_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    if {([$layer getDirection] eq "HORIZONTAL") == $horizontal} {
      return $layer
    }
  }
  stop_flow "no reserved layer runs across the $edge edge"
}

proc track_pattern {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridPatternY 0]
  }
  return [$grid getGridPatternX 0]
}

proc edge_positions {segments edge start} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer [expr {$edge eq "north" || $edge eq "south" ? $::pin_layer_ns : $::pin_layer_ew}]]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  lassign [track_pattern [reserved_layer $edge]] reserved_origin reserved_count reserved_step
  set reserved_pitch [expr {$::reserved_track_step * $reserved_step}]
  set positions {}
  set cursor $start
  foreach segment $segments {
    lassign $segment names kind
    if {$kind eq "array"} {
      set index [expr {int(ceil(double($cursor - $reserved_origin) / $reserved_pitch))}]
      set cursor [expr {$reserved_origin + $index * $reserved_pitch}]
      foreach name $names {
        lappend positions [list $name $kind $cursor]
        incr cursor $reserved_pitch
      }
      continue
    }
    foreach name $names {
      set nearest [expr {max(0, [lsearch -sorted -integer -bisect $tracks $cursor])}]
      set next [expr {min($nearest + 1, [llength $tracks] - 1)}]
      if {[lindex $tracks $next] - $cursor < $cursor - [lindex $tracks $nearest]} {
        set nearest $next
      }
      lappend positions [list $name $kind [lindex $tracks $nearest]]
      incr cursor [expr {$::pin_tracks * $track_pitch}]
    }
  }
  return $positions
}

# The pin takes the track nearest the edge on which the metal of a via to
# either neighbouring layer stays on the die, since the router reaches the
# pin through such a via.
proc edge_track {layer edge} {
  set die [[ord::get_db_block] getDieArea]
  set across_x [expr {$edge eq "east" || $edge eq "west"}]
  set reach 0
  foreach via [[ord::get_db_tech] getVias] {
    if {![$via isDefault] || [lsearch [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]] [$layer getName]] < 0} {
      continue
    }
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "ROUTING"} {
        set reach [expr {$across_x ? max($reach, -[$box xMin], [$box xMax]) : max($reach, -[$box yMin], [$box yMax])}]
      }
    }
  }
  set low [expr {($across_x ? [$die xMin] : [$die yMin]) + $reach}]
  set high [expr {($across_x ? [$die xMax] : [$die yMax]) - $reach}]
  lassign [track_pattern $layer] origin count step
  set reserved [expr {[lsearch $::reserved_layers [$layer getName]] >= 0}]
  set tracks {}
  for {set index 0} {$index < $count} {incr index} {
    set position [expr {$origin + $index * $step}]
    if {(!$reserved || $index % $::reserved_track_step != 0) && $position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  return [lindex $tracks [expr {$edge eq "south" || $edge eq "west" ? 0 : "end"}]]
}

# An array pin is drawn on the layer below the reserved layer, across its own
# reserved track, so that the array's via lands on the pin itself. On M6 it
# takes a free track, since a pin on a reserved track would block it.
proc place_edge {segments edge start} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set half [expr {$::pin_length / 2}]
  set far [expr {double([$die xMax]) / $dbu - $half}]
  set north_south [expr {$edge eq "north" || $edge eq "south"}]
  set mesh_layer [expr {$north_south ? $::pin_layer_ns : $::pin_layer_ew}]
  set array_layer [[[reserved_layer $edge] getLowerLayer] getLowerLayer]
  set track [edge_track $array_layer $edge]
  set half_width [expr {[$array_layer getWidth] / 2}]
  set half_length [expr {round($::array_pin_length * $dbu / 2)}]
  if {2 * $half_length * [$array_layer getWidth] < [$array_layer getArea]} {
    stop_flow "array pins on [$array_layer getName] are below the minimum area"
  }
  foreach entry [edge_positions $segments $edge $start] {
    lassign $entry name kind position
    if {$name eq ""} {
      continue
    }
    if {$kind eq "array"} {
      set bpin [odb::dbBPin_create [$block findBTerm $name]]
      if {$north_south} {
        odb::dbBox_create $bpin $array_layer [expr {$position - $half_length}] [expr {$track - $half_width}] \
          [expr {$position + $half_length}] [expr {$track + $half_width}]
      } else {
        odb::dbBox_create $bpin $array_layer [expr {$track - $half_width}] [expr {$position - $half_length}] \
          [expr {$track + $half_width}] [expr {$position + $half_length}]
      }
      $bpin setPlacementStatus FIRM
      continue
    }
    set along [expr {double($position) / $dbu}]
    switch $edge {
      north { place_pin -pin_name $name -layer $mesh_layer -location [list $along $far] -pin_size [list 0.024 $::pin_length] }
      south { place_pin -pin_name $name -layer $mesh_layer -location [list $along $half] -pin_size [list 0.024 $::pin_length] }
      east { place_pin -pin_name $name -layer $mesh_layer -location [list $far $along] -pin_size [list $::pin_length 0.024] }
      west { place_pin -pin_name $name -layer $mesh_layer -location [list $half $along] -pin_size [list $::pin_length 0.024] }
    }
  }
}

# The anchor goes to the reserved track nearest the middle of the edge, so
# the start moves by whole reserved pitches: clk on the south edge, and on
# the east and west edges the first free slot, where the two processor spans
# meet.
proc edge_start {segments edge anchor centre} {
  set pitch [expr {$::reserved_track_step * [lindex [track_pattern [reserved_layer $edge]] 2]}]
  foreach entry [edge_positions $segments $edge 0] {
    lassign $entry name kind position
    if {$name eq $anchor} {
      return [expr {round(double($centre - $position) / $pitch) * $pitch}]
    }
  }
  stop_flow "no slot $anchor on the $edge edge"
}

set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set start [edge_start $south_segments south clk $centre]
place_edge $north_segments north $start
place_edge $south_segments south $start
set start [edge_start $east_segments east {} $centre]
place_edge $east_segments east $start
place_edge $west_segments west $start

set unplaced 0
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    puts "floorplan: port [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced > 0} {
  stop_flow "$unplaced ports without a pin"
}

# pin order for array integration
file mkdir $pnr_dir
set pin_file [open $pnr_dir/pin_order.tsv w]
puts $pin_file "port\tedge\tlayer\tx_um\ty_um"
set die_x2 [$die xMax]
set die_y2 [$die yMax]
set rows {}
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [list north [expr {$die_y2 - [$box yMax]}]] [list south [$box yMin]] \
    [list east [expr {$die_x2 - [$box xMax]}]] [list west [$box xMin]]]
  set edge [lindex [lsort -integer -index 1 $gaps] 0 0]
  set along [expr {$edge eq "north" || $edge eq "south" ? $x : $y}]
  lappend rows [list $edge $along [format "%s\t%s\t%s\t%.3f\t%.3f" [$bterm getName] $edge \
    [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
}
foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
  puts $pin_file [lindex $row 2]
}
close $pin_file

check_macros
save_checkpoint 1_floorplan
