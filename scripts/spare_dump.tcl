source flow/settings.tcl

proc fail {message} {
  puts "spare dump: $message"
  exit 1
}

foreach name {SPARE_DB SPARE_DUMP} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(SPARE_DB)]} {
  fail "no $::env(SPARE_DB)"
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(SPARE_DB)"
}

set lines 0
set dump [open $::env(SPARE_DUMP) w]
proc record {args} {
  puts $::dump [join $args "\t"]
  incr ::lines
}

proc box {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc signal_pin {mterm} {
  return [expr {[$mterm getSigType] ni {POWER GROUND}}]
}

# A cell with one signal input and one signal output (buffer or inverter
# of any kind) is walked through; any other cell ends a walk.
set single_stage {}
proc single_stage {master} {
  set name [$master getName]
  if {![dict exists $::single_stage $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {![signal_pin $mterm]} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
        default { incr inputs 2 }
      }
    }
    dict set ::single_stage $name [expr {$inputs == 1 && $outputs == 1}]
  }
  return [dict get $::single_stage $name]
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[signal_pin [$iterm getMTerm]] && [$iterm getIoType] eq "INPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[signal_pin [$iterm getMTerm]] && [$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc walked {source master cells} {
  return [concat [list $source $master [expr {[llength $cells] / 2}]] $cells]
}

# driver of a net, back through single-stage cells: the source and the cells
proc trace_back {net} {
  set cells {}
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return [walked none - $cells]
    }
    set sources {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend sources [list pin $iterm]
      }
    }
    if {[llength $sources] != 1} {
      set kind [expr {[llength $sources] == 0 ? "none" : "multiple"}]
      return [walked $kind - $cells]
    }
    lassign [lindex $sources 0] kind source
    if {$kind eq "port"} {
      return [walked port:$source - $cells]
    }
    set inst [$source getInst]
    if {![single_stage [$inst getMaster]]} {
      return [walked pin:[pin_name $source] [[$inst getMaster] getName] $cells]
    }
    lappend cells [$inst getName] [[$inst getMaster] getName]
    set net [[single_input $inst] getNet]
  }
  return [walked loop - $cells]
}

# loads of a net, forward through single-stage cells: one record a leaf
proc trace_forward {start net cells depth} {
  if {$depth > 200} {
    record fanout $start {*}[walked loop - $cells]
    return
  }
  set leaves 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      record fanout $start {*}[walked port:[$bterm getName] - $cells]
      incr leaves
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr leaves
    set inst [$iterm getInst]
    set output NULL
    if {[single_stage [$inst getMaster]]} {
      set output [[single_output $inst] getNet]
    }
    if {$output ne "NULL"} {
      trace_forward $start $output [concat $cells [list [$inst getName] [[$inst getMaster] getName]]] \
        [expr {$depth + 1}]
    } else {
      record fanout $start {*}[walked pin:[pin_name $iterm] [[$inst getMaster] getName] $cells]
    }
  }
  if {$leaves == 0} {
    record fanout $start {*}[walked none - $cells]
  }
}

# outline, rows and macros
record units [$block getDbUnitsPerMicron]
record prefix ${spare_prefix}_g
set die [$block getDieArea]
record die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  record row [$row getName] $x $y [$row getSiteCount] [$row getSpacing] [$site getWidth] [$site getHeight] \
    [$row getDirection]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    record macro [$inst getName] [[$inst getMaster] getName] {*}[box $inst]
  }
}

# group content and the settings that the report checks against
foreach row $spare_rows {
  foreach {label base} $row {
    record content plain $label ${base}_ASAP7_75t_$spare_flavour
  }
}
foreach {label base} $spare_pclk_row {
  record content pclk $label ${base}_ASAP7_75t_$spare_flavour
}
record setting pclk_groups $spare_pclk_groups
record setting clk_chains $clk_chains
record setting tied_high $spare_tied_high

# pclk registers, through buffers, inverters and clock gates
proc clock_sinks {clock net depth} {
  if {$depth > 200} {
    fail "the $clock tree is deeper than 200 cells"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output NULL
    if {[single_stage $master] || [regexp $::clock_gate_pattern [$master getName]]} {
      set output [[single_output $inst] getNet]
    }
    if {$output ne "NULL"} {
      clock_sinks $clock $output [expr {$depth + 1}]
    } else {
      record sink $clock [pin_name $iterm] [$master getName] {*}[box $inst]
    }
  }
}
set pclk_port [$block findBTerm pclk]
if {$pclk_port eq "NULL" || [$pclk_port getNet] eq "NULL"} {
  fail "no pclk port or net"
}
clock_sinks pclk [$pclk_port getNet] 0

# spare cells and their pins
set spares {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}_g* [$inst getName]]} {
    continue
  }
  lappend spares $inst
  record spare [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst isDoNotTouch] \
    {*}[box $inst]
  foreach iterm [$inst getITerms] {
    if {![signal_pin [$iterm getMTerm]]} {
      continue
    }
    set net [$iterm getNet]
    record pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] \
      [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
}

# spare nets and everything on them
foreach net [$block getNets] {
  if {![string match ${spare_prefix}_g* [$net getName]]} {
    continue
  }
  record net [$net getName] [$net isDoNotTouch]
  foreach iterm [$net getITerms] {
    record connection [$net getName] [pin_name $iterm] [$iterm getIoType]
  }
  foreach bterm [$net getBTerms] {
    record connection [$net getName] port:[$bterm getName] [$bterm getIoType]
  }
}

# flip-flop inputs back to their source, output forward to its loads
foreach inst $spares {
  foreach pin {SI SE CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      record trace [pin_name $iterm] {*}[trace_back [$iterm getNet]]
    }
  }
  set qn [$inst findITerm QN]
  if {$qn ne "NULL"} {
    if {[$qn getNet] eq "NULL"} {
      record fanout [pin_name $qn] none - 0
    } else {
      trace_forward [pin_name $qn] [$qn getNet] {} 0
    }
  }
}

record end [expr {$lines + 1}]
close $dump
puts "spare dump: [llength $spares] spare cells, $lines records"
