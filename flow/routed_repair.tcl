source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl

open_checkpoint_corners 12_detail_route
apply_padding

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
