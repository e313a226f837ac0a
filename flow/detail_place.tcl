source flow/settings.tcl
source flow/procs.tcl

open_checkpoint 7_scan_stitch
set_dont_use $dont_use_cells

# electrical repair
estimate_parasitics -placement
repair_design

# legalize
apply_padding
detailed_placement
check_placement -verbose
global_connect
check_macros
check_supplies

# timing at the slow corner
estimate_parasitics -placement
set report $pnr_dir/8_detail_place_timing.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -sort_by_slack > $report
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

save_checkpoint 8_detail_place
