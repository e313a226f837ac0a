source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl

open_checkpoint_corners 12_detail_route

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
detailed_route -check_only -output_drc $pnr_dir/13_finish_drc.rpt

# final views, written before extraction
save_checkpoint 13_finish
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners
report_design_area
