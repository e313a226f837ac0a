source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl

# corners
# The array corner has the slow libraries and the parasitics of the loaded
# view, with a minimum-width wire on every reserved track and its coupling
# counted twice, as when the array's wires switch against the tile.
set_thread_count $thread_count
define_corners slow fast array
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner array $lib
}
foreach lib [fast_libraries] {
  read_liberty -corner fast $lib
}
read_db $pnr_dir/12_detail_route.odb
set ::clock_tree_built 1
read_func_sdc_corners
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/12_routed_repair_start.spef
read_spef -corner slow $pnr_dir/12_routed_repair_start.spef
read_spef -corner fast $pnr_dir/12_routed_repair_start.spef
read_spef -corner array $pnr_dir/12_detail_route_loaded_2.spef
foreach corner {slow array} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
}

# clock held
# The shields lie beside the clock wires as they were routed, so no step
# here may resize, move or reroute a clock cell or net.
source flow/clock_procs.tcl
set held_clock_cells 0
foreach port $clock_ports {
  dict for {name entry} [clock_nets $port] {
    set net [lindex $entry 0]
    set_dont_touch [get_nets [$net getName]]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set_dont_touch [get_cells [$inst getName]]
      $inst setPlacementStatus LOCKED
      incr held_clock_cells
    }
  }
}
puts "routed repair: $held_clock_cells clock cells and their nets held"

# setup with the array's wires
# The margin covers the clock's own spread between the two edges of a
# cycle, which the loaded view puts at 12 ps at most behind the shields.
global_route -start_incremental
repair_timing -setup -setup_margin 12
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7

# repair on extraction
# The clock shields go in after detailed routing, so the tree's final
# latencies, and with them hold at the fast corner, are first seen here.
# Repair works on extracted parasitics and reroutes what it changes. The
# tool folder holds the call.
if {![info exists ::env(ROUTED_REPAIR_HOOK)]} {
  stop_flow "ROUTED_REPAIR_HOOK is not set"
}
source $::env(ROUTED_REPAIR_HOOK)

# shift mode
# Earlier stages time func only, where scan_en is held low, so the paths
# from scan_en to the scan enables are first repaired here, in a second pass
# with shift mode's constraints in place of func's. Its setup has 10 ns.
set shift_sdc_file [file join [file dirname $func_sdc_file] shift.sdc]
read_sdc -mode shift $shift_sdc_file
set_propagated_clock [all_clocks]
source $::env(ROUTED_REPAIR_HOOK)

foreach port $clock_ports {
  dict for {name entry} [clock_nets $port] {
    set driver [[lindex $entry 0] getFirstOutput]
    if {$driver ne "NULL"} {
      [$driver getInst] setPlacementStatus PLACED
    }
  }
}

# The router's own clean-up and wiring check come from the tool folder.
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
check_supplies

# The report is of shift mode; the finish stage reports func.
save_checkpoint 12_routed_repair
extract_for_timing 12_routed_repair
report_corners
report_design_area
