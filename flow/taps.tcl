source flow/settings.tcl
source flow/procs.tcl

open_checkpoint 2_rules

# Row pieces in the pair channels are short, but they still get a tap each
# so that the channel cells meet the tap distance.
tapcell \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -distance $tap_distance \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width 0

save_checkpoint 3_taps
