source flow/settings.tcl
source flow/procs.tcl
source flow/corners.tcl
source flow/clock_procs.tcl

proc fail {message} {
  puts "clock structure: $message"
  exit 1
}

foreach name {CLOCK_STRUCTURE_DB CLOCK_STRUCTURE_SPEF CLOCK_STRUCTURE_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(CLOCK_STRUCTURE_DB) $::env(CLOCK_STRUCTURE_SPEF) $func_sdc_file] {
  if {![file exists $file]} {
    fail "no $file"
  }
}

set_thread_count $thread_count
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib [fast_libraries] {
  read_liberty -corner fast $lib
}
read_db $::env(CLOCK_STRUCTURE_DB)
read_spef $::env(CLOCK_STRUCTURE_SPEF)
set ::clock_tree_built 1
read_func_sdc_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report {}
proc say {line} {
  lappend ::report $line
  puts $line
}

# tree walk
# Every net gets its depth, the number of buffers and gates between the
# port and its driver. Sinks are register and macro clock pins.
proc walk {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set nets {}
  set cells {}
  set sinks {}
  set queue [list [list [$bterm getNet] 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth gated
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    set kind upper
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![[$inst getMaster] isBlock] && [regexp $::clock_gate_pattern $master]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          dict set cells [$inst getName] [list gate $master [expr {$depth + 1}] [$net getName]]
          lappend queue [list [[output_iterm $inst] getNet] [expr {$depth + 1}] 1]
        }
      } elseif {![[$inst getMaster] isBlock] && [regexp $::clock_repeater_pattern $master]} {
        dict set cells [$inst getName] [list buffer $master [expr {$depth + 1}] [$net getName]]
        lappend queue [list [[output_iterm $inst] getNet] [expr {$depth + 1}] $gated]
      } else {
        set kind leaf
        lappend sinks [list $iterm $depth $gated [$net getName]]
      }
    }
    dict set nets [$net getName] [list $net $kind $depth $gated]
  }
  return [list $nets $cells $sinks]
}

# routed length of a net by layer, in um
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shapes isPatch]} {
      continue
    }
    set long [expr {max([$shape getDX], [$shape getDY])}]
    set short [expr {min([$shape getDX], [$shape getDY])}]
    dict incr lengths [[$shape getTechLayer] getName] [expr {$long - $short}]
  }
  return $lengths
}

# Arrival at a clock pin, midway between early and late, as the port
# budgets count it.
proc insertion {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    fail "no $clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

proc span {values} {
  if {[llength $values] == 0} {
    fail "no values"
  }
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

foreach clock $clock_ports {
  lassign [walk $clock] nets cells sinks
  if {[llength $sinks] == 0} {
    fail "$clock reaches no sink"
  }
  say "$clock: [llength $sinks] sinks, [dict size $cells] buffers and gates, [dict size $nets] nets"

  # sinks by depth
  set depths {}
  foreach sink $sinks {
    dict incr depths [lindex $sink 1]
  }
  foreach depth [lsort -integer [dict keys $depths]] {
    say [format "  %d cells from the port: %d sinks" $depth [dict get $depths $depth]]
  }

  # cells by level
  set levels {}
  dict for {name cell} $cells {
    lassign $cell kind master level
    dict lappend levels $level "$kind $master"
  }
  foreach level [lsort -integer [dict keys $levels]] {
    set masters {}
    foreach entry [dict get $levels $level] {
      dict incr masters $entry
    }
    set parts {}
    foreach entry [lsort [dict keys $masters]] {
      lappend parts "[dict get $masters $entry] [lindex $entry 1]"
    }
    say [format "  level %d: %s" $level [join $parts ", "]]
  }

  # layers
  # Upper nets drive only buffers and gates, leaf nets drive sinks.
  set upper_total 0
  set upper_top 0
  foreach kind {upper leaf} {
    set totals {}
    set count 0
    set upper_depths {}
    dict for {name entry} $nets {
      lassign $entry net net_kind depth gated
      if {$net_kind ne $kind} {
        continue
      }
      incr count
      set lengths [layer_lengths $net]
      set net_length 0
      set net_top 0
      dict for {layer length} $lengths {
        dict incr totals $layer $length
        incr net_length $length
        if {$layer in {M6 M7}} {
          incr net_top $length
        }
      }
      if {$kind eq "upper"} {
        set figures {0 0 0 0}
        if {[dict exists $upper_depths $depth]} {
          set figures [dict get $upper_depths $depth]
        }
        lassign $figures depth_count depth_length depth_top ruled
        set ruled [expr {$ruled + ([$net getNonDefaultRule] ne "NULL")}]
        dict set upper_depths $depth [list [incr depth_count] [expr {$depth_length + $net_length}] \
          [expr {$depth_top + $net_top}] $ruled]
      }
    }
    set sum [tcl::mathop::+ 0 {*}[dict values $totals]]
    if {$count > 0 && $sum == 0} {
      fail "$clock $kind nets carry no routed wire"
    }
    set parts {}
    foreach layer [lsort [dict keys $totals]] {
      lappend parts [format "%s %.0f um (%.1f%%)" $layer [expr {double([dict get $totals $layer]) / $dbu}] \
        [expr {100.0 * [dict get $totals $layer] / $sum}]]
    }
    say [format "  %s nets: %d, %.0f um, %s" $kind $count [expr {double($sum) / $dbu}] [join $parts ", "]]
    if {$kind eq "upper"} {
      foreach depth [lsort -integer [dict keys $upper_depths]] {
        lassign [dict get $upper_depths $depth] depth_count depth_length depth_top ruled
        say [format "    driven from level %d: %d nets, %.0f um, %.1f%% on M6 and M7, %d with a non-default rule" \
          $depth $depth_count [expr {double($depth_length) / $dbu}] \
          [expr {$depth_length > 0 ? 100.0 * $depth_top / $depth_length : 0.0}] $ruled]
      }
    }
    if {$kind eq "upper"} {
      set upper_total $sum
      foreach layer {M6 M7} {
        if {[dict exists $totals $layer]} {
          incr upper_top [dict get $totals $layer]
        }
      }
    }
  }
  if {$upper_total > 0} {
    say [format "  upper nets on M6 and M7: %.1f%% of their length" [expr {100.0 * $upper_top / $upper_total}]]
  }

  # clock gates
  set gate_loads {}
  dict for {name cell} $cells {
    lassign $cell kind master level
    if {$kind ne "gate"} {
      continue
    }
    set output [[output_iterm [$block findInst $name]] getNet]
    set loads 0
    foreach sink $sinks {
      if {[lindex $sink 3] eq [$output getName]} {
        incr loads
      }
    }
    lappend gate_loads $loads
    dict lappend gate_levels $level $name
  }
  if {[llength $gate_loads] > 0} {
    say [format "  clock gates: %d, at levels %s, driving %d to %d sinks each (%.1f on average), %d sinks behind gates" \
      [llength $gate_loads] [join [lsort -integer [dict keys $gate_levels]] ", "] \
      [tcl::mathfunc::min {*}$gate_loads] [tcl::mathfunc::max {*}$gate_loads] \
      [expr {double([tcl::mathop::+ {*}$gate_loads]) / [llength $gate_loads]}] [tcl::mathop::+ {*}$gate_loads]]
  }
  unset -nocomplain gate_levels

  # insertion at every sink
  set line [format "  insertion at all %d sinks" [llength $sinks]]
  foreach scene {slow fast} {
    set values {}
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      lappend values [insertion [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock $scene]
    }
    append line [format ", %s %s ps" $scene [span $values]]
  }
  say $line

  # macro clock pins
  foreach sink $sinks {
    lassign $sink iterm depth gated net_name
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set driver [[[$block findNet $net_name] getFirstOutput] getInst]
    lassign [dict get $cells [$driver getName]] kind master level feed
    set feed_kind [lindex [dict get $nets $feed] 1]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    say [format "  %s: %s %s at level %d, fed from %s net %s, insertion %.1f ps slow, %.1f ps fast" \
      [get_full_name [$pin instance]] [$driver getName] $master $level $feed_kind $feed \
      [insertion $pin $clock slow] [insertion $pin $clock fast]]
  }
}

# port registers
# The registers that drive or capture the ports of each edge, with their
# clock arrival at both corners. An input that reaches a clock gate's enable
# counts the gate's own clock pin, which is one level earlier.
foreach edge {n e s w} {
  foreach kind {mesh proc} {
    set outputs [get_ports -quiet -filter "direction == output" ${kind}_${edge}_*]
    set inputs [get_ports -quiet -filter "direction == input" ${kind}_${edge}_*]
    if {[llength $outputs] == 0 || [llength $inputs] == 0} {
      fail "edge $edge has no $kind ports"
    }
    set launch {}
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {![$pin is_top_level_port]} {
        dict set launch [get_full_name $pin] $pin
      }
    }
    set capture {}
    foreach end [find_timing_paths -from $inputs -path_delay max -scenes slow \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set pin [[$end target_clk_path] pin]
      dict set capture [get_full_name $pin] $pin
    }
    foreach side {launch capture} {
      set pins [set $side]
      set line [format "edge %s %s %s: %d registers" $edge $kind $side [dict size $pins]]
      foreach scene {slow fast} {
        set values [lmap pin [dict values $pins] {insertion $pin clk $scene}]
        append line [format ", %s %s ps" $scene [span $values]]
      }
      say $line
    }
  }
}

set file [open $::env(CLOCK_STRUCTURE_REPORT) w]
puts $file [join $report \n]
close $file
