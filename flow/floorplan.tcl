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
# and a spacing: every fourth pin-layer track, or one pin beside each
# reserved M6 track, where the array can reach the east and west processor
# pins from the reserved tracks.
set free_port [lrepeat [llength [processor_ports n]] {}]
set north_segments [list [list [link_ports n out] tracks] [list [processor_ports n] tracks] \
  [list $free_middle tracks] [list $free_port tracks] [list [link_ports n in] tracks]]
set south_segments [list [list [link_ports s in] tracks] [list $free_port tracks] \
  [list $south_middle tracks] [list [processor_ports s] tracks] [list [link_ports s out] tracks]]
set east_segments [list [list [link_ports e out] tracks] [list [processor_ports e] reserved] \
  [list $free_port reserved] [list [link_ports e in] tracks]]
set west_segments [list [list [link_ports w in] tracks] [list $free_port reserved] \
  [list [processor_ports w] reserved] [list [link_ports w out] tracks]]

proc edge_positions {segments layer start} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set reserved_grid [$block findTrackGrid [$tech findLayer [lindex $::reserved_layers 0]]]
  lassign [$reserved_grid getGridPatternY 0] reserved_origin reserved_count reserved_step
  set reserved_pitch [expr {$::reserved_track_step * $reserved_step}]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set positions {}
  set cursor $start
  foreach segment $segments {
    lassign $segment names spacing
    if {$spacing eq "reserved"} {
      set index [expr {int(ceil(double($cursor - $reserved_origin) / $reserved_pitch))}]
      set cursor [expr {$reserved_origin + $index * $reserved_pitch}]
    }
    foreach name $names {
      set nearest [expr {max(0, [lsearch -sorted -integer -bisect $tracks $cursor])}]
      set next [expr {min($nearest + 1, [llength $tracks] - 1)}]
      if {[lindex $tracks $next] - $cursor < $cursor - [lindex $tracks $nearest]} {
        set nearest $next
      }
      lappend positions [list $name [lindex $tracks $nearest]]
      incr cursor [expr {$spacing eq "reserved" ? $reserved_pitch : $::pin_tracks * $track_pitch}]
    }
  }
  return $positions
}

proc place_edge {segments edge layer start} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set half [expr {$::pin_length / 2}]
  set far [expr {double([$die xMax]) / $dbu - $half}]
  foreach entry [edge_positions $segments $layer $start] {
    lassign $entry name position
    if {$name eq ""} {
      continue
    }
    set along [expr {double($position) / $dbu}]
    switch $edge {
      north { place_pin -pin_name $name -layer $layer -location [list $along $far] -pin_size [list 0.024 $::pin_length] }
      south { place_pin -pin_name $name -layer $layer -location [list $along $half] -pin_size [list 0.024 $::pin_length] }
      east { place_pin -pin_name $name -layer $layer -location [list $far $along] -pin_size [list $::pin_length 0.024] }
      west { place_pin -pin_name $name -layer $layer -location [list $half $along] -pin_size [list $::pin_length 0.024] }
    }
  }
}

proc edge_start {segments layer anchor centre} {
  foreach entry [edge_positions $segments $layer 0] {
    lassign $entry name position
    if {$name eq $anchor} {
      return [expr {$centre - $position}]
    }
  }
  return [expr {$centre - [lindex [edge_positions $segments $layer 0] end 1] / 2}]
}

# clk sits in the middle of the south edge, the east and west spans are centred
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set start [edge_start $south_segments $pin_layer_ns clk $centre]
place_edge $north_segments north $pin_layer_ns $start
place_edge $south_segments south $pin_layer_ns $start
set start [edge_start $east_segments $pin_layer_ew {} $centre]
place_edge $east_segments east $pin_layer_ew $start
place_edge $west_segments west $pin_layer_ew $start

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
  set edge [expr {[$box yMax] == $die_y2 ? "north" : [$box yMin] == 0 ? "south" : [$box xMax] == $die_x2 ? "east" : "west"}]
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
