source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl
source flow/clock_procs.tcl

# corners
# As in the array repair, the array corner has the slow libraries and the
# loaded view's parasitics with the couplings counted twice, extracted
# again from the array repair's result.
set_thread_count $thread_count
define_corners slow fast array
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner array $lib
}
foreach lib [fast_libraries] {
  read_liberty -corner fast $lib
}
read_db $pnr_dir/12_array_repair.odb
set ::clock_tree_built 1
read_func_sdc_corners
source $pnr_dir/12_array_ports.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/12_hold_repair_start.spef
read_spef -corner slow $pnr_dir/12_hold_repair_start.spef
read_spef -corner fast $pnr_dir/12_hold_repair_start.spef
read_spef -corner array $pnr_dir/12_array_repair_loaded_2.spef
foreach corner {slow fast array} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}

# hold after the array repair
# The array repair checks hold on estimated wires, and its rerouting moves
# neighbouring nets, so short paths (scan hops among them) can end below
# zero once extracted. The margin is the largest clock spread at the fast
# corner in the loaded view (8 ps), since the hold case takes the capture
# clock with the array's couplings and the launch clock without them.
# Repair keeps setup at every corner, the array corner included, so that no
# hold buffer goes where the switching case has no slack for it. A trial
# that kept only the bare corner put 1,274 buffers in, some behind the
# slow mesh input buffers, and the switching case fell to -25.4 ps.
# Ends that meet the margin narrowly are padded as well. Trials that padded
# only the ends below it ended 4.5 ps to 12.8 ps short in the hold case,
# since the routing of this stage moves the short paths by several ps.
set clock_cells [hold_clock]
puts "hold repair: [llength $clock_cells] clock cells and their nets held"
global_route -start_incremental
repair_timing -hold -hold_margin 8

# shift mode, for the scan hops and scan enables
set shift_sdc_file [file join [file dirname $func_sdc_file] shift.sdc]
read_sdc -mode shift $shift_sdc_file
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 8

apply_padding
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
release_clock $clock_cells
reshield 12_hold_repair

# The router's own clean-up and wiring check come from the tool folder.
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
check_supplies

save_checkpoint 12_hold_repair
extract_for_timing 12_hold_repair
report_corners
report_design_area
