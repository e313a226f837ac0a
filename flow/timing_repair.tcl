source flow/settings.tcl
source flow/procs.tcl

source flow/corners.tcl

open_checkpoint_corners 9_cts

# port buffers
# Every switching port gets a buffer of its own, so that a port sees one
# known cell and not the logic behind it. Clock inputs are left out.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_R

# repair
estimate_parasitics -placement
report_corners
repair_design
repair_timing -setup -setup_margin $placement_setup_margin
# Hold is repaired only where it misses, since padding the ends that meet
# it narrowly cost over 700 buffers here, most of which the routed repairs
# showed to be needless.
repair_timing -hold -hold_margin 0 -hold_missed_only

# legalize
apply_padding
detailed_placement
check_placement -verbose
global_connect
check_supplies

# timing at both corners
estimate_parasitics -placement
set report $pnr_dir/10_timing_repair_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -digits 1 >> $report
report_corners
report_design_area

save_checkpoint 10_timing_repair
