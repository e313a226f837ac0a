source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl

set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set spef_file $handoff_dir/$design.spef
set_thread_count $thread_count

# the routed design timed on the extracted parasitics, clocks propagated
proc open_timed {corners sdc_file} {
  define_corners {*}$corners
  foreach corner $corners {
    set libs [expr {$corner eq "slow" ? $::slow_libs : [fast_libraries]}]
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::pnr_dir/final.odb
  foreach corner $corners {
    read_spef -corner $corner $::spef_file
  }
  set ::clock_tree_built 1
  set ::func_sdc_file $sdc_file
  read_func_sdc_corners
  set_propagated_clock [all_clocks]
}

switch $view {
  parasitics {
    read_db $pnr_dir/final.odb
    write_verilog $handoff_dir/$design.v
    write_verilog -include_pwr_gnd $handoff_dir/$design.pg.v

    # The kit's extraction rules hold one RC model, so one SPEF serves both
    # timing corners.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
  }
  constraints {
    # Both corners are loaded so that the reference register of each port
    # budget sits near the mean clock arrival at both.
    set mode $::env(HANDOFF_MODE)
    open_timed {slow fast} constraints/$mode.sdc
    write_sdc $handoff_dir/${design}_$mode.sdc
  }
  timing_model {
    # One corner a session, or the fast model takes the slow clock-to-output.
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set model $::env(HANDOFF_MODEL)
    open_timed $corner $::env(HANDOFF_SDC)
    foreach clock {clk pclk} {
      utl::redirectStringBegin
      report_clock_latency -clock $clock -digits 1
      set report [utl::redirectStringEnd]
      if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency} $report -> earliest latest]} {
        stop_flow "no latency of $clock in: $report"
      }
      puts [format "timing model: %s %s %s clock latency %.1f to %.1f ps, mean %.1f ps" \
        $mode $corner $clock $earliest $latest [mean_clock_arrival $clock]]
    }
    write_timing_model -library_name $model -cell_name $design $handoff_dir/$model.lib
  }
  default {
    stop_flow "no hand-off view $view"
  }
}
