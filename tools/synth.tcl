set out_dir [lindex $argv 0]
set wh_depth [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 8

# libraries at the slow corner
set platform_dir $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform_dir/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef]
read_lef -library $platform_dir/lef/fakeram_256x64.lef
flow_source $platform_dir/setRC.tcl

# cells
# Every plain flop must have a scan twin for the later swap, so the Q-output
# flop and the falling-edge flops stay out, as do latches and the scan cells.
# The reset synchronizer flop with an asynchronous clear stays in, because
# those flops are kept out of the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}

# Flops are LVT only. That gains about 20 ps on the worst paths against RVT
# flops and leaves the SLVT share to the logic.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# design
read_rtl -top dmr_node -parameter WH_DEPTH=$wh_depth $sources
set_reset_inputs {rst_n presetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Port budgets count from the mean clock arrival at the registers, so both
# clocks are taken as ideal. Otherwise the estimated tree depth comes off every
# output budget a second time.
set_clock_latency 0 [get_clocks {clk pclk}]

# Synthesis aims 5% beyond the layout's late derate to leave room for
# placement and wires that the estimate misses.
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out_dir/stages

# reports at the layout's derate
set_timing_derate -late 1.05 -cell_delay

# netlist
write_netlist $out_dir/dmr_node.v
write_register_record $out_dir/dmr_node.registers.tsv

# reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 10 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/slack.rpt
report_tns >> $out_dir/slack.rpt

# cell counts, area without the macros, threshold voltage shares
set counts [dict create instances 0 macros 0 flops 0 buffers 0 ties 0 RVT 0 LVT 0 SLVT 0]
set cell_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts instances
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match {DFF*} $master]} { dict incr counts flops }
  if {[string match {BUF*} $master] || [string match {HB*} $master]} { dict incr counts buffers }
  if {[string match {TIE*} $master]} { dict incr counts ties }
  switch -glob $master {
    *_SL { dict incr counts SLVT }
    *_L { dict incr counts LVT }
    *_R { dict incr counts RVT }
  }
}
set cells [expr {[dict get $counts instances] - [dict get $counts macros]}]
set summary [open $out_dir/summary.rpt w]
puts $summary "wh_depth $wh_depth"
puts $summary "instances [dict get $counts instances]"
puts $summary "macros [dict get $counts macros]"
puts $summary "cells $cells"
puts $summary "logic_cells [expr {$cells - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $summary "flops [dict get $counts flops]"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
foreach vt {LVT RVT SLVT} {
  puts $summary [format "%s %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
puts $summary "worst_slack_ps [worst_slack -max]"
close $summary
