# Sourced by the routed-repair stages. repair_routed_timing extracts, repairs
# setup and hold, routes the changes and extracts again, and takes back a
# round that loses. Hold gets 5 ps of margin, as in the earlier stages,
# unless the stage sets ::routed_hold_margin.
set hold_margin 5
if {[info exists ::routed_hold_margin]} {
  set hold_margin $::routed_hold_margin
}
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $hold_margin \
  -extract_args "-ext_model_file $::platform_dir/rcx_patterns.rules"
