source flow/settings.tcl
source flow/procs.tcl

open_checkpoint 4_power_grid
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The kit's scan flop has only an inverted output like the functional flop, so
# the swap keeps every register's function, and each chain inverts at every
# stage. The asynchronous reset synchronizer stages have no scan twin and
# stay out of the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [regexp $clock_gate_pattern $master_name]} {
    continue
  }
  if {![regexp $functional_flop_pattern $master_name -> drive flavour]} {
    if {[regexp $unscanned_flop_pattern $master_name]} {
      lappend kept [$inst getName]
      continue
    }
    stop_flow "register [$inst getName] is a $master_name, which has no scan twin here"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }

  # The stitch after placement moves SI to the previous flop of its chain.
  # Until then SI takes the flop's own output so that no pin is left open.
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $connections QN]
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept out of the chains:"
foreach name $kept {
  puts "  $name"
}

# The stitch builds the enable tree by location, so placement leaves the net alone.
$scan_enable setDoNotTouch 1

global_connect
check_constraints
save_checkpoint 5_scan_swap
