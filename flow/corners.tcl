# Each fast library is the slow one's FF twin of the same release. The SRAM
# has a typical view only, so the same view stands in both corners.
proc fast_libraries {} {
  set libs {}
  foreach lib $::slow_libs {
    regsub {_SS_} $lib {_FF_} fast_lib
    if {![file exists $fast_lib]} {
      stop_flow "no fast twin of $lib"
    }
    lappend libs $fast_lib
  }
  return $libs
}

# The fast SIMPLE library lacks a few arcs of the XOR and XNOR cells
# (STA-1122), which the timer then skips at that corner. Those warnings are
# let through, and any other one while the constraints are read stops the
# flow as in a single-corner stage.
proc read_func_sdc_corners {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $::func_sdc_file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    stop_flow "constraints $::func_sdc_file: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) (?!STA-1122)} $log]
  if {$warnings > 0} {
    stop_flow "constraints $::func_sdc_file: $warnings warnings while reading"
  }
}

proc open_checkpoint_corners {name} {
  set_thread_count $::thread_count
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib [fast_libraries] {
    read_liberty -corner fast $lib
  }
  read_db $::pnr_dir/$name.odb
  set ::clock_tree_built 1
  read_func_sdc_corners
  set_propagated_clock [all_clocks]
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
  set_dont_use $::dont_use_cells
}

proc report_corners {} {
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

# Extraction goes through a SPEF, which the timer then reads for both corners.
proc extract_for_timing {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::pnr_dir/$name.spef
  read_spef $::pnr_dir/$name.spef
}
