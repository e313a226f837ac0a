source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl
source flow/clock_procs.tcl

# corners
# The array corner has the slow libraries and the parasitics of the loaded
# view, with a minimum-width wire on every reserved track and its couplings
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
read_db $pnr_dir/12_routed_repair.odb
set ::clock_tree_built 1
read_func_sdc_corners
source $pnr_dir/12_array_ports.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/12_array_repair_start.spef
read_spef -corner slow $pnr_dir/12_array_repair_start.spef
read_spef -corner fast $pnr_dir/12_array_repair_start.spef
read_spef -corner array $pnr_dir/12_routed_repair_loaded_2.spef
foreach corner {slow fast array} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}

# clock held
set clock_cells [hold_clock]
puts "array repair: [llength $clock_cells] clock cells and their nets held"

# setup with the array's wires
# The margin covers the clock's own spread between the two edges of a
# cycle, which the loaded view puts at 14 ps at most behind the shields.
# The port delays above are the loaded view's, with the credit given back.
# Hold was repaired with margin in the stage before. It is checked again
# for what resizing took away, with a margin just under zero, since any
# margin has repair pad every end that meets hold narrowly, and a trial with
# 5 ps put 871 hold buffers on the paths that this stage had just sped up.
global_route -start_incremental
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin -0.5
apply_padding
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
release_clock $clock_cells
reshield 12_array_repair

# The router's own clean-up and wiring check come from the tool folder.
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
check_supplies

save_checkpoint 12_array_repair
extract_for_timing 12_array_repair
report_corners
report_design_area
