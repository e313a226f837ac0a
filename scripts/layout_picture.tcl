source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply straps would hide the cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set options {
  {Nets/Power false}
  {Nets/Ground false}
  {Misc/Instances/Names false}
}

# Marked cells are drawn over the placement alone, since the signal wires
# would hide them.
if {[info exists ::env(PICTURE_MARK)]} {
  select -type Inst -name $::env(PICTURE_MARK) -highlight 0
  lappend options {Nets/Signal false} {Nets/Clock false} {Nets/Reset false}
}
set display {}
foreach option $options {
  lappend display -display_option $option
}
save_image -width 1200 \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  {*}$display $::env(PICTURE_PNG)
