# deliberate test fault: an interior spare group and its tie nets leave a copy of the routed database
source flow/settings.tcl
read_db $pnr_dir/13_finish.odb

set block [ord::get_db_block]
set group ${spare_prefix}_g16
set insts {}
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    lappend insts $inst
  }
}
if {[llength $insts] == 0} {
  puts "remove_spare_group: no cell of $group"
  exit 1
}

# Neither a dont_touch cell nor a pin on a dont_touch net can be removed, so
# the flags are lifted, and set again on the nets that stay.
set held {}
foreach inst $insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      dict set held [$net getName] 1
    }
  }
}
foreach inst $insts {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach name [list ${group}_tiehi ${group}_tielo] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
foreach name [dict keys $held] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
puts "remove_spare_group: [llength $insts] cells of $group removed"
write_db $pnr_dir/13_finish.odb
