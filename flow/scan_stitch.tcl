source flow/settings.tcl
source flow/procs.tcl

open_checkpoint 6_spares
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock
set domain {}
foreach clock {clk pclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $domain $name] && [dict get $domain $name] ne $clock} {
      stop_flow "$name is clocked by both clk and pclk"
    }
    dict set domain $name $clock
  }
}
set unclocked 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]]} {
    puts "scan stitch: [$inst getName] has no clock"
    incr unclocked
  }
}
if {$unclocked > 0} {
  stop_flow "$unclocked scan flops without a clock"
}

# Flops are ordered along a serpentine over horizontal bands, and each chain
# takes one stretch of it, so a chain stays in one part of the die. The
# sorts run from the least significant key to the most, which relies on lsort
# keeping the order of equal keys, and the name comes first so that every run
# gives the same chains.
proc serpentine {names bands} {
  set core [[ord::get_db_block] getCoreArea]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach name $names {
    lassign [centre [[ord::get_db_block] findInst $name]] x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $y $name]
  }
  set keyed [lsort -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set result {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend result [lindex $entry 3]
  }
  return $result
}

set clk_flops {}
set pclk_flops {}
dict for {name clock} $domain {
  if {$clock eq "clk"} {
    lappend clk_flops $name
  } else {
    lappend pclk_flops $name
  }
}
set clk_order [serpentine $clk_flops [expr {2 * $clk_chains}]]
set chains {}
set total [llength $clk_order]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  lappend chains [lrange $clk_order $first $last]
}
lappend chains [serpentine $pclk_flops 2]

# A chain that ended on the first stage of a synchronizer would drive scan_out
# from a flop that can go metastable, so such a flop trades places with the
# nearest earlier one.
set ordered_chains {}
foreach members $chains {
  set last [expr {[llength $members] - 1}]
  set index $last
  while {$index > 0 && [regexp $sync_first_stage_pattern [lindex $members $index]]} {
    incr index -1
  }
  if {$index != $last} {
    set moved [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $moved
  }
  lappend ordered_chains $members
}
set chains $ordered_chains

# stitch
set scan_buffer_master [$db findMaster $scan_buffer]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $members {
    set si [[$block findInst $name] findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[[$block findInst $name] findITerm QN] getNet]
  }

  # The tie cell and port buffer that held scan_out low give way to a buffer
  # from the last flop of the chain.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
      if {![regexp {^(TIE|BUF)} [$driver getName]]} {
        stop_flow "scan_out\[$chain\] is driven by a [$driver getName], not by a tie"
      }
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $scan_buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [centre [$block findInst [lindex $members end]]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "scan stitch: chain %d, %s, %d flops, last %s" $chain [dict get $domain [lindex $members 0]] \
    [llength $members] [lindex $members end]]
}

# remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# scan enable tree
# Loads are split by location into groups of at most scan_tree_fanout, each
# behind a buffer at its centre, and the buffers are grouped the same way,
# level by level, until the port drives no more than one group.
proc split_groups {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach entry $pins {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_groups [lrange $sorted $half end] $fanout]]
}

proc buffer_level {net_name pins level} {
  set groups [split_groups $pins $::scan_tree_fanout]
  set buffers {}
  set count 0
  foreach group $groups {
    set names {}
    set x 0
    set y 0
    foreach entry $group {
      lappend names [lindex $entry 0]
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set x [expr {double($x) / [llength $group] / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set y [expr {double($y) / [llength $group] / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set buffer_name scan_enable_${level}_$count
    insert_buffer -buffer_cell $::scan_buffer -net $net_name -load_pins $names \
      -location [list $x $y] -buffer_name $buffer_name -net_name scan_enable_${level}_net_$count

    # the tool numbers the new cell, so it is found from its first load
    lassign [split [lindex $names 0] /] load_inst load_pin
    set load [[[ord::get_db_block] findInst $load_inst] findITerm $load_pin]
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    lassign [centre $inst] bx by
    lappend buffers [list "[$inst getName]/A" $bx $by]
    incr count
  }
  return $buffers
}

set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
set loads {}
foreach iterm [$scan_enable getITerms] {
  lassign [centre [$iterm getInst]] x y
  lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
}
set level 0
set pins $loads
while {[llength $pins] > $scan_tree_fanout} {
  incr level
  set pins [buffer_level [$scan_enable getName] $pins $level]
  puts "scan stitch: scan_en tree level $level has [llength $pins] buffers"
}
puts "scan stitch: scan_en reaches [llength $loads] enables through $level levels of buffers"

# chain list for the shift simulation
set chain_file [open $pnr_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  foreach name [lindex $chains $chain] {
    puts $chain_file "$chain $name"
  }
}
close $chain_file

global_connect
check_constraints
save_checkpoint 7_scan_stitch
