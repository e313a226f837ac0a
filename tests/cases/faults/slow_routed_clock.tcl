# deliberate test fault: every clk tree buffer becomes a hold buffer in a copy of the routed database
source flow/settings.tcl
read_db $pnr_dir/13_finish.odb

set db [ord::get_db]
set slow [$db findMaster HB4xp67_ASAP7_75t_R]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    $inst swapMaster $slow
    incr swapped
  }
}
if {$swapped == 0} {
  puts "slow_routed_clock: no clock buffer found"
  exit 1
}
puts "slow_routed_clock: $swapped clock buffers swapped"
write_db $pnr_dir/13_finish.odb
