source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl

if {![info exists ::env(FINISH_START)]} {
  stop_flow "FINISH_START is not set"
}
open_checkpoint_corners $::env(FINISH_START)

# fill
# Each threshold voltage has its own implant, so every row gap is filled
# with decaps and fillers of the flavour beside it, widest first.
set fill_masters {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_macros
check_supplies

# final checks
check_antennas
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

# final views, written before extraction
save_checkpoint 13_finish
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v

extract_for_timing 13_finish
report_corners
report_design_area
