# deliberate test fault: an unused spare inverter drives a new net that no list names, in a copy of the routed database
source flow/settings.tcl
read_db $pnr_dir/13_finish.odb

# a spare inverter with its output still open, from the last group down
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_g*_inv_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set chosen NULL
foreach name [lsort -decreasing $names] {
  set inst [$block findInst $name]
  if {[[$inst findITerm Y] getNet] eq "NULL"} {
    set chosen $inst
    break
  }
}
if {$chosen eq "NULL"} {
  puts "unlisted_spare: no spare inverter with an open output"
  exit 1
}

$chosen setDoNotTouch 0
set net [odb::dbNet_create $block unlisted_spare_output]
[$chosen findITerm Y] connect $net
puts "unlisted_spare: [$chosen getName]/Y drives [$net getName]"
write_db $pnr_dir/13_finish.odb
