# deliberate test fault: a pclk spare flip-flop is clocked from a clk leaf in a copy of the routed database
source flow/settings.tcl
read_db $pnr_dir/13_finish.odb

# the first pclk spare flip-flop, and the clk leaf of its group's own flip-flop
set block [ord::get_db_block]
set label [lindex $spare_pclk_row 0]
set names {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_g*_$label [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  puts "pclk_spare_on_clk: no spare $label"
  exit 1
}
set flop [$block findInst [lindex [lsort $names] 0]]
regsub "_$label\$" [$flop getName] "" group
set neighbour [$block findInst ${group}_sdff_0]
if {$neighbour eq "NULL"} {
  puts "pclk_spare_on_clk: no ${group}_sdff_0"
  exit 1
}
set leaf [[$neighbour findITerm CLK] getNet]

$flop setDoNotTouch 0
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $leaf
$flop setDoNotTouch 1
puts "pclk_spare_on_clk: [$flop getName]/CLK moved to [$leaf getName]"
write_db $pnr_dir/13_finish.odb
