set clock_gate_pattern {^ICGx}
set clock_repeater_pattern {^(BUF|INV|CKINV|HB)}
set sram_clock_pin clk
set clock_ports {clk pclk}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks a clock from its port through repeaters and clock gates. Each net is
# listed with its kind: upper when it drives only repeaters and gates, leaf
# when it drives a register or macro clock pin. Nets behind a gate are gated.
proc clock_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set found {}
  set queue [list [list [$bterm getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net gated
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set kind upper
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        set kind leaf
      } elseif {[regexp $::clock_gate_pattern $master]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend next [list [[output_iterm $inst] getNet] 1]
        }
      } elseif {[regexp $::clock_repeater_pattern $master]} {
        lappend next [list [[output_iterm $inst] getNet] $gated]
      } else {
        set kind leaf
      }
    }
    dict set found [$net getName] [list $net $kind $gated]
    foreach entry $next {
      if {[lindex $entry 0] ne "NULL"} {
        lappend queue $entry
      }
    }
  }
  return $found
}

proc clock_upper_nets {} {
  set nets {}
  foreach port $::clock_ports {
    dict for {name entry} [clock_nets $port] {
      lassign $entry net kind gated
      if {$kind eq "upper"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc ungated_leaf_drivers {port} {
  set drivers {}
  dict for {name entry} [clock_nets $port] {
    lassign $entry net kind gated
    set driver [$net getFirstOutput]
    if {$kind eq "leaf" && !$gated && $driver ne "NULL"} {
      lappend drivers [$driver getInst]
    }
  }
  return $drivers
}

# The shields lie beside the clock wires as they were routed, so a repair
# after routing may not resize, move or reroute a clock cell or net.
proc hold_clock {} {
  set cells {}
  foreach port $::clock_ports {
    dict for {name entry} [clock_nets $port] {
      set net [lindex $entry 0]
      set_dont_touch [get_nets [$net getName]]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set_dont_touch [get_cells [$inst getName]]
        $inst setPlacementStatus LOCKED
        lappend cells $inst
      }
    }
  }
  return $cells
}

proc release_clock {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
  }
  foreach port $::clock_ports {
    dict for {name entry} [clock_nets $port] {
      [lindex $entry 0] setDoNotTouch 0
    }
  }
}

# shields for any clock wire that has none beside it
proc reshield {stage} {
  set def $::pnr_dir/${stage}_unshielded.def
  write_def $def
  puts [exec python3 flow/shields.py $def $::pnr_dir/${stage}_shields.tcl]
  source $::pnr_dir/${stage}_shields.tcl
}
