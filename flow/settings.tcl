# inputs and outputs
set design dmr_node
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set netlist_file build/synth/dmr_node.v
set func_sdc_file constraints/func.sdc
set pnr_dir build/pnr
# Runs repeat exactly at a fixed thread count, and the release was built with 12.
set thread_count 12
if {[info exists ::env(SYNTH_NETLIST)]} { set netlist_file $::env(SYNTH_NETLIST) }
if {[info exists ::env(FUNC_SDC)]} { set func_sdc_file $::env(FUNC_SDC) }
if {[info exists ::env(PNR_DIR)]} { set pnr_dir $::env(PNR_DIR) }
if {[info exists ::env(PNR_THREADS)]} { set thread_count $::env(PNR_THREADS) }

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]
set slow_libs [concat \
  [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*] \
  [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*] \
  [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*] \
  [list $platform_dir/lib/NLDM/fakeram_256x64.lib]]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*}

# floorplan
set target_utilization 0.46
set side_step 1.28
set die_side_frozen 166.40
set core_margin 1.35
set site_name asap7sc7p5t
set sram_master fakeram_256x64
set bank_pattern {g_bank\\?\[([0-9]+)\\?\]}
set macro_halo 1.5
set edge_band 12.0
set pair_channel 11.0
set pin_layer_ns M5
set pin_layer_ew M4
set pin_tracks 4
set pin_length 0.48
set array_pin_length 0.16

# manufacturability rules
set padding_min_signal_pins 6
set padding_sites 1
set reserved_layers {M6 M7}
set reserved_track_step 4
set signal_layers M2-M7

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m8_strap_width 1.0
set m9_strap_width 1.0
set strap_pitch 5.12
set stacks_per_crossing 2

# scan
set functional_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}
set unscanned_flop_pattern {^DFFASRHQN}
set clock_gate_pattern {^ICGx}
set sync_first_stage_pattern {\.meta(\\?\[[0-9]+\\?\])?\$}
set clk_chains 7
set scan_tree_fanout 24
set scan_buffer BUFx4_ASAP7_75t_R

# placement
set place_density 0.62
set utilization_tolerance 0.04
# setup slack that the repairs after the tree and on the global routes aim
# for, in ps, ahead of the wires still to come
set placement_setup_margin 10
set global_route_setup_margin 5

# repairs after routing
# Hold is repaired only at ends that miss this margin, at the bare fast
# corner and in the hold case. It covers how far the routing of a round's
# new nets moves the ends that the round repaired.
set routed_hold_margin 3.0
# Setup at the array corner keeps this much for the clock's own spread
# between the two edges of a cycle.
set array_setup_margin 20.0
# The hold rounds can also repair slew, capacitance and fanout on routed and
# extracted wires. The array repair times its new nets on estimated wires,
# and their held routing can run long enough to break the slew limit.
set routed_electrical_repair 0
# options of that repair, such as a slew margin
set routed_electrical_options {}
# whether that repair also covers the scan enable tree, with scan_en free
set routed_electrical_scan_enable 0
# options of the hold rounds' setup repair at the array corner, such as
# leaving out its buffering
set hold_round_setup_options {}
# Each repair's new nets are routed with every other wire held, in passes
# that route the nets beside any rule violation again. The last pass mends
# in place, where the router may rework any wire, the clock's too.
set held_route_passes 6
# whether a pass's open nets are routed again in the next pass, as the nets
# beside a violation are
set held_retry_open_nets 0

# spare cells
# Groups stand on the points of a square grid whose two indices sum to an
# even number, and beside each macro side that faces logic. Each group holds
# the same cells, in rows from the bottom, and a tie-high and a tie-low cell.
set spare_pitch 20.0
set spare_prefix spare
# The x4 inverter and buffer drive a long wire or a large load; the rows
# keep the group 2.322 um wide.
set spare_rows {
  {sdff_0 SDFHx1 inv_0 INVx2 inv_1 INVx2 inv_2 INVx4}
  {oai21_0 OAI21x1 xor2_0 XOR2x1 ao22_0 AO22x1 aoi21_0 AOI21x1}
  {nand2_0 NAND2x1 nand2_1 NAND2x1 tiehi_0 TIEHIx1 tielo_0 TIELOx1 nor2_0 NOR2x1 nor2_1 NOR2x1 buf_2 BUFx4}
  {sdff_1 SDFHx1 buf_0 BUFx2 buf_1 BUFx2}
}
# No clk spare can take a pclk register, so the groups nearest the pclk
# registers' centre get a row of pclk scan flip-flops as well, which the
# stitching puts on the pclk chain.
set spare_pclk_groups 2
set spare_pclk_row {sdff_p0 SDFHx1 sdff_p1 SDFHx1}
set spare_flavour R
set spare_gap_sites 1
# the inputs that the tie-high cell holds; every other input is held low
set spare_tied_high {nand2 oai21 aoi21 ao22}
set spare_search_um 12.0

# speed grade
# A grade other than 1.0 GHz names a file that sets its own values of the
# settings above and of the closure settings in it. Every default here
# reproduces the 1.0 GHz layout.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# derivative
# A derivative names a file that sets its own outline: the die side, the
# utilization target, the bands, the channels and the spare pitch. Every
# default here gives dmr_node's outline, that of releases 2.0 to 2.3.
if {[info exists ::env(DERIVATIVE_SETTINGS)] && $::env(DERIVATIVE_SETTINGS) ne ""} {
  source $::env(DERIVATIVE_SETTINGS)
}
