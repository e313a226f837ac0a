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
# instance name patterns to mark, a second list in the second colour
if {[info exists ::env(PICTURE_MARK)]} {
  foreach pattern $::env(PICTURE_MARK) {
    select -type Inst -name $pattern -highlight 0
  }
  if {[info exists ::env(PICTURE_MARK_SECOND)]} {
    foreach pattern $::env(PICTURE_MARK_SECOND) {
      select -type Inst -name $pattern -highlight 1
    }
  }
  lappend options {Nets/Signal false} {Nets/Clock false} {Nets/Reset false}
}
set display {}
foreach option $options {
  lappend display -display_option $option
}
# the whole die unless an area in microns is given
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
save_image -width 1200 -area $area {*}$display $::env(PICTURE_PNG)
