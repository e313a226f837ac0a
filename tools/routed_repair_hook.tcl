# Sourced by the routed-repair stage. repair_routed_timing extracts, repairs
# setup and hold, routes the changes and extracts again, and takes back a
# round that loses. Hold gets 5 ps of margin, as in the earlier stages.
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin 5 \
  -extract_args "-ext_model_file $::platform_dir/rcx_patterns.rules"
