source flow/settings.tcl
source flow/procs.tcl

open_checkpoint 5_scan_swap
set_dont_use $dont_use_cells

# entry checks
check_constraints
check_macros
check_supplies

apply_padding
global_placement -timing_driven -density $place_density
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_checkpoint 6_global_place
