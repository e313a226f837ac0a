Run F9: release 2.0 candidate, recorded
=======================================

A clean clone of commit 1e2956d in a new folder was built with
``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=12`` (53 minutes, sign-off
1.6d). The command built the layout from synthesis, its hand-off views,
the sign-off with the record, every own check, and the ECO flow with no
patch and its two checks. It ended with no failed step and printed no make
warning. The record was committed as ``runs/signoff.csv`` in commit
8584cc6, without the rows of release 1.3's retired ECO configuration.

The layout's ``final.def`` and ``final.gds`` are byte for byte those of
trial T8g (SHA-256 ``cf418b62...`` and ``bdfcb84e...``), so every layout
figure of run T8 holds for this run, and every figure below was read in
this run's own results.

Verdict
-------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 71 s
    PASS  bench        16 of 16 items passed, 79 s
    PASS  slack        42 of 42 items passed, 127 s
    PASS  lvs          7 of 7 items passed, 137 s
    PASS  routing      6 of 6 items passed, 314 s
    PASS  gatesim      24 of 24 items passed, 347 s
    PASS  drc          3 of 3 items passed, 349 s
    PASS  power        4 of 4 items passed, 376 s
    PASS  mutants      2 of 2 items passed, 392 s
    PASS  ir           2 of 2 items passed, 441 s
    PASS  clocks       16 of 16 items passed, 764 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       16 faults are planted only at a release; no [[fault]] is listed for this run
    SIGNOFF PASS dmr_node: 29 passed; not applicable: frozen, antenna, levels, faults, record

Coverage is 598 of 598 lines and 259 of 259 branches. The mutants check
caught 30 of 30 (one more proved equivalent) and 19 of 20 control
mutants. The survivor, ``write_pointer[1]`` of the receive channel's
wormhole buffer stuck at 1, is one of the two that the unit proofs of
``make mutant_proofs`` show to be equivalent. The run with ``make
function`` at commit 31b0d91 caught 29 of 30, since the proof of mutant 18
finished within its time limit in one run only.

Worst paths
-----------

Sign-off, both modes (``shift`` gives the same hold paths as ``func``):

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - slack
     - path
   * - setup, ``func``, SS
     - +39.3 ps
     - ``u_regfile.route_enable[4]`` to the north input's
       ``worm_owed[3]``
   * - setup to an output, ``func``, SS
     - +106.5 ps
     - the north output register ``out_data[19]`` to ``mesh_n_out_data[19]``
   * - hold, FF
     - +4.2 ps
     - ``mesh_n_in_data[39]`` into the north input's persistent buffer,
       entry 4
   * - hold, SS
     - +7.5 ps
     - ``mesh_w_in_data[61]`` into the west input's persistent buffer,
       entry 3
   * - hold at an output, FF
     - +48.5 ps
     - the bridge's ``read_data[26]`` to ``apb_prdata[26]``
   * - setup, ``shift``, SS
     - +4,069.3 ps
     - ``scan_en`` to the enable of the bridge's address clock gate

Loaded view (``make array_wire_timing``)::

    setup, slow, func, switching (ps)                      10.9  >= 0  met
    setup, slow, shift, switching (ps)                   4019.7  >= 0  met
    hold, fast, func, bare (ps)                             3.6  >= 0  met
    hold, fast, func, hold case (ps)                        3.0  >= 0  met
    seam hold margin, hold case, north-to-south (ps)       22.4  >= 0  met
    clk spread, slow, twice less none, median (ps)          5.5  <= 4.4  missed, listed as pending (array_wire_clock_spread)
    clk spread, slow, twice less none, largest (ps)        16.5  <= 14.2  missed, listed as pending (array_wire_clock_spread)
    worst setup, slow_func_switching: u_router.g_input[0].u_input.worm_owed[3]$_SDFF_PP0_/D from u_regfile.route_port[12]$_SDFFE_PP0P_/QN
    worst setup, slow_shift_switching: u_apb_bridge.u_hold_gate_addr.u_icg/SE from scan_en
    worst hold, fast_func_hold: u_router.g_input[2].u_input.u_worm_fifo.g_entry[1].g_gate[3].bits[62]$_DFF_P_/SI from u_router.g_input[2].u_input.u_worm_fifo.g_entry[9].g_gate[3].bits[62]$_DFF_P_/QN
    array wire timing: PASS (10 targets met, 2 missed and listed as pending)

The worst hold path of the hold case is a scan hop between two entries of
the south input's wormhole buffer, in ``func`` as in ``shift``.

Repairs
-------

``make repair_report`` (hold slack in ps before each repair and as the
repair estimated it, the worst and median movement of the ends near the
margin since the stage before, and the nets routed with every other wire
held)::

    stage              buffers      fast  fast est      case  case est     moved    median     nets passes    clock
    12_routed_repair       186      -8.7       3.1         -         -         -         -     1585      4        0
    12_array_repair          4      -0.2       1.4         -         -       6.8       0.0      968      6        6
    12_hold_repair_1       403       1.0       4.7      -6.5       3.1       4.0      -0.0     7781      5       29
    12_hold_repair_2       182       4.3       4.7      -4.5       3.1      12.5      -0.0     1188      2        1
    12_hold_repair_3        38       4.7       4.7      -0.9       3.1       7.3      -0.0      250      1        0
    repair report: 813 hold buffers added after the shields, 1124 hold buffers in the routed design

The last column counts leaf clock nets routed again; no wire of a clock
net above the leaf level changed::

    clock shapes: final.def against 12_detail_route.def: 0 of 109 nets changed (0 wire runs changed, 0 shapes removed, 0 added), 0 drivers moved or resized
    clock shapes: PASS (109 nets, 11408 shapes, 6 DEFs after the shields)
    clock shields: PASS (6 stages, 2392 pieces added, 6735 left out)

Port reference
--------------

The register pin that the port delays count from, and its distance from
the mean clock arrival, in the views of ``make port_reference`` and in
sign-off (``make port_reference_signoff``; ``shift`` takes the same pins
as ``func``):

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 50 18

   * - view
     - corner
     - clock
     - pin
     - distance
   * - bare
     - SS
     - ``clk``
     - ``u_router.g_input[3].u_input.u_worm_fifo.g_entry[3].g_gate[3].bits[65]``
     - +0.000 ps
   * - bare
     - FF
     - ``clk``
     - ``u_router.g_input[2].u_input.u_worm_fifo.g_entry[1].g_gate[3].bits[72]``
     - +0.001 ps
   * - switching
     - SS
     - ``clk``
     - ``u_router.g_input[3].u_input.u_worm_fifo.g_entry[6].g_gate[3].bits[62]``
     - -0.001 ps
   * - hold case
     - FF
     - ``clk``
     - ``u_router.g_input[1].u_input.u_worm_fifo.g_entry[13].g_gate[1].bits[30]``
     - -0.001 ps
   * - sign-off
     - SS
     - ``clk``
     - ``u_router.g_input[3].u_input.u_worm_fifo.g_entry[8].g_gate[0].bits[17]``
     - -0.000 ps
   * - sign-off
     - TT
     - ``clk``
     - ``u_dma.u_desc_queue.u_fifo.slot[1].u_entry.group[0].bits[5]``
     - +0.001 ps
   * - sign-off
     - FF
     - ``clk``
     - ``u_router.g_input[2].u_input.u_worm_fifo.g_entry[2].g_gate[3].bits[66]``
     - +0.001 ps
   * - bare
     - SS, FF
     - ``pclk``
     - ``u_apb_bridge.read_data[16]``, ``u_apb_bridge.hold_wdata_low[13]``
     - -0.002 ps, -0.025 ps
   * - switching, hold case
     - SS, FF
     - ``pclk``
     - ``u_apb_bridge.hold_wdata_high[5]``, ``u_apb_bridge.hold_wdata_low[13]``
     - -0.008 ps, -0.002 ps
   * - sign-off
     - SS, TT, FF
     - ``pclk``
     - ``u_apb_bridge.read_data[29]``, ``u_apb_bridge.hold_wdata_low[5]``,
       ``u_apb_bridge.hold_wdata_low[13]``
     - +0.005 ps, +0.009 ps, +0.050 ps

Every view takes another ``clk`` register, each within 0.001 ps of its own
mean, so a slack that moves between views by more than that is not caused
by the reference. The repairs after the shields took the pin of their own
port-delay session, ``u_router.g_input[1].u_input.u_pers_fifo.g_entry[1]``
bit 61, on the loaded view of the first repair, and kept it through every
round.

Own checks
----------

::

    clk insertion 306.8 ps against 350 ps: met
    clk skew 52.0 ps against 80 ps: met
    clock layers: 97.9% on M6 and M7 against 90%: met
    padding: 7813 cells with 6 or more signal pins, 0 sides short of 1 site
    reserved tracks: 87173 wire and via shapes on M6 and M7 checked, 0 on a reserved track
    SLVT share: PASS, 5.2% of 37709 cells (limit 28%), LVT 6.4%, RVT 88.4%
    placement figures: 35800 instances without taps and fill, 102.3% of the planned 35000 (at plan), utilization 47.8% (cells 7040 um2, taps 143 um2, macros 5618 um2, core 26780 um2)
    scan shift: PASS, 8 chains of 1789/1789/1789/1790/1789/1789/1790/80 flops (polarity iiiniinn), 8 SRAMs held off, 1 s
    unknown outputs (netlist): PASS, none after reset in 3295 samples, 18 of 18 control outputs unknown before reset, 1 s
    hold: every link covers its neighbours' clock offset, the worst with 26.4 ps to spare
    exception report: no clk to clk register path is excepted
    array wire geometry: PASS
    spare reach: pass, worst 22.92 um (INVx4), every one of the 13 types within 25 um of every site
    spare pclk reach: pass, worst 36.05 um over 78 pclk registers, reported without a limit
    spare report: PASS
    layout compare: PASS, every component, pin, special net and net of build/eco/pnr/final.def equals its start build/eco/pnr/eco_start.def
    gds layers: PASS, 44 layers of build/eco/pnr/final.gds equal to doc/gds_layers_2.0.tsv

Against release 1.3
-------------------

Release 1.3's figures are those of runs F8 and R6 on the ECO's layout,
which kept release 1.2's base layers; a figure that only 1.2's runs gave
names its run.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - figure
     - limit
     - release 1.3
     - release 2.0 (run F9)
   * - setup, ``func``, SS
     - at least 0
     - +35.6 ps
     - +39.3 ps
   * - hold, FF, both modes
     - at least 0
     - +8.45 ps
     - +4.23 ps
   * - ``clk`` latency and skew, sign-off
     - n/a
     - 247.92 ps, 31.33 ps
     - 250.35 ps, 34.49 ps
   * - ``clk`` insertion and skew, own report
     - 350 ps, 80 ps
     - 308.7 ps, 50.7 ps
     - 306.8 ps, 52.0 ps
   * - clock wire on M6 and M7 above the leaf level
     - at least 90%
     - 97.6%
     - 97.9%
   * - padding
     - one site each side
     - 7,603 cells, none short
     - 7,813 cells, none short
   * - reserved tracks
     - empty
     - 0 of 75,630 shapes
     - 0 of 87,173 shapes
   * - SLVT share
     - at most 28%
     - 3.3%
     - 5.2%
   * - static IR drop, VDD
     - at most 2%
     - 0.91%
     - 0.89%
   * - DRC, routing, LVS
     - no marker
     - 0, 0, pass
     - 0, 0, pass
   * - cell area, spares included
     - below 7,622.32 um²
     - 7,622.32 um²
     - 7,359.66 um²
   * - power, workload, TT
     - below 64.64 mW
     - 64.6351 mW
     - 64.0784 mW
   * - wire length
     - n/a
     - 472,003 um
     - 485,072 um
   * - hold buffers in the routed design
     - at most 1,176
     - 2,353 in the hold stage alone (run T6)
     - 1,124 in all stages
   * - upper clock nets changed after the shields
     - none
     - 114 rerouted by the first repair (run F7)
     - 0 of 109
   * - setup, switching case
     - at least 0
     - +3.7 ps
     - +10.9 ps
   * - setup, ``shift``, switching case
     - at least 0
     - +4,061.7 ps
     - +4,019.7 ps
   * - hold, loaded view, bare and hold case
     - at least 0
     - +6.1 ps, +2.0 ps
     - +3.6 ps, +3.0 ps
   * - seam hold margin, hold case
     - at least 0
     - +16.6 ps
     - +22.4 ps
   * - ``clk`` insertion and skew, couplings twice
     - 350 ps, 80 ps
     - 325.4 ps, 53.1 ps
     - 319.2 ps, 52.6 ps
   * - ``clk`` skew, latest twice to earliest none
     - 80 ps
     - 62.3 ps (release 1.2, run F7)
     - 59.3 ps
   * - ``clk`` spread, median and largest
     - 4.4 ps, 14.2 ps
     - 9.2 ps, 26.9 ps (run F7)
     - 5.5 ps, 16.5 ps, missed
   * - port reference, sign-off, distance from the mean
     - n/a
     - not recorded
     - ``clk`` within 0.001 ps, ``pclk`` within 0.050 ps
   * - spares
     - n/a
     - 848 in 53 groups
     - 958 in 53 groups, 4 of them ``pclk`` flip-flops
   * - spare reach
     - 25 um
     - 23.19 um to a complete group (release 1.2), 41.28 um after the ECO
     - 22.92 um to every type
   * - ``pclk`` spare reach from the ``pclk`` registers
     - none
     - no ``pclk`` spare
     - median 6.59 um, at most 36.05 um
   * - ECO with no patch on the routed layout
     - no change
     - n/a
     - no cell or net changed, 44 of 44 layers equal
   * - timing models
     - n/a
     - ``func``, slow and fast
     - ``func`` and ``shift``, slow and fast
   * - coverage, mutants
     - 90%, 90%, 85%, 70%
     - 100%, 100%, 96.7%, 95%
     - 100%, 100%, 100%, 95%
   * - bank accesses, link flits per cycle, load and flit latency
     - 6, 1, 5, 3
     - 6, 1, 5, 3
     - 6, 1, 5, 3
   * - processor wait with ring writes at any time
     - at most 10 cycles
     - 10
     - 10
   * - instances at detailed placement, taps and fill excluded
     - about 35,000
     - 35,285
     - 35,800
   * - outline
     - 27,688.96 um²
     - 27,688.96 um²
     - 27,688.96 um²

Cell area and power fell because no stage pads an end that meets its
margin: the routed design holds 1,124 hold buffers where release 1.2's
hold stage alone added 2,353, and the first trial of 2.0's design with
1.3's stages (trial T8a) 4,681 in all. Hold at FF fell from +8.45 ps to
+4.23 ps for the same reason, and every hold figure stays at or above 0.
The placed count rose by 515, 110 of them the added spares, and the SLVT
share rose from 3.3% to 5.2%, well within its limit.

Not checked in this run
-----------------------

The planted faults run only at a release (run R7). The loaded view's
clock spread misses release 1.1's figures and stays in the pending list
(``array_wire_clock_spread``); every other target of the loaded view is
met. ``make clock_structure``, which gives the insertion at the port
registers of each edge, is not among the own checks and was not run, so
the integration notes still give release 1.2's figures there.
