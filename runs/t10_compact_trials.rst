Run T10: trials of the compact derivative
=========================================

Level ``dmr_node_compact`` (specification, section Compact derivative) was
built in the working tree from commit 6f91c28 and the commits after it,
``make DERIVATIVE=compact gds`` at the pinned 12 threads, with ``dmr_node``'s
netlist and the outline settings named in each row. Trials at other sides
than the committed settings file's ran the same make rule with that file's
values in a copy (``DERIVATIVE_SETTINGS``) and a build folder of their own
(``BUILD=build/trial_...``); the copies are not committed and differ from
``flow/compact.tcl`` only in the rows' values. Up to three trials ran side
by side, with the 1.0 GHz and 1.1 GHz layouts rebuilt beside them, so run
times are not comparable. Sign-off ran ``signoff run`` on each layout
(in full on T10a; ``--only`` on the others, as each row says); the loaded
view came from ``make DERIVATIVE=compact array_wire_timing``, and the
clock and spare figures from the own checks of the same name.

Trials T10g onwards ran with the flow changes that the trials before them
called for, each named in its row, and were judged by the own checks
(``make DERIVATIVE=compact ... clock_shapes clock_report
array_wire_timing spare_report vt_share layer_report``, with every stage
file given to make as old so that no stage was remade) and by ``signoff
run --only electrical,power,ir,slack,routing,drc,lvs,clocks``. The full
sign-off of the level, the bench, coverage, mutants, planted faults and the
metal-change flow were not run on them.

At 157.44 um every target of these checks closed, in trials T10o and
T10s, and ``flow/compact.tcl`` holds T10s's settings. At 153.60 um, the
smallest side, trial T10t closed every target of the checks run on it
(power 64.02 mW against 64.08 mW), with the scan enable tree in the
electrical repair and a hold margin of 5 ps after routing; at 154.88 um
the same settings (T10u) missed the loaded view's switching setup by
1.7 ps and its hold case by 0.5 ps. The release takes the smallest side
at which every target closes, so 153.60 um with T10t's settings is the
next layout to record; the settings file still holds 157.44 um at this
record's commit. The derivative is not yet recorded or signed off.

Release 2.0 (run R7) for comparison: global route 15 gcell edges over the
router's adjusted capacity by 15 tracks, all with free tracks, wire
583,491 um; centre cross 50.2% full at detailed placement; 1,124 hold
buffers; power 64.078 mW; clock tree of 5 levels, latency 205 to 227 ps
at the tree stage.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 7 12 30 51

   * - trial
     - side
     - flow
     - result
   * - T10a
     - 153.60 um
     - bands 11.0 um, channels 10.0 um, spare pitch 18.0 um, utilization
       target 53.6%, every other setting at 2.0's
     - Placement 56.3% (centre cross 56.7% full, bands 10% to 36%,
       channels 40% to 47%). Global route: 58 edges over by 62 tracks,
       all with free tracks, tightest area (53.6, 55.9) at 108%, wire
       575,173 um; setup +0.7 ps and hold +0.9 ps at the end of the
       stage. Detailed route: 0 violations, setup +3.5 ps. Clock tree of
       6 levels (latency 223 to 245 ps). The array repair began at
       -103.7 ps at the array corner, as in 2.0, but went on to its
       20 ps margin: 375 buffers and 1,365 resized cells (2.0: 4 and
       289), 2,229 nets to route with every other wire held; its routing
       needed all six passes and the last mended in place. The first hold
       round added 1,112 buffers in the hold case (2.0: 403), most on the
       scan inputs of the router's input buffers (326 of the 421 in the
       busiest part of the centre cross). Sign-off, every check: 27 passed,
       setup +47.4 ps at SS, hold +4.6 ps at FF, IR drop 0.96%, DRC,
       routing and LVS clean; failed electrical (2 pins at 0.3238 ns
       against 0.32 ns, loads of one net that the setup repair before the
       tree had rebuffered) and goals (power 64.176 mW against 64.08), and
       record (no row for the level yet). Own checks: insertion 326.8 ps,
       skew 47.3 ps; spare reach 22.38 um for every type (``pclk``
       flip-flops 36.40 um); SLVT 6.2%; loaded view: every target met
       (switching setup +9.6 ps, hold case +3.1 ps, seam +13.8 ps,
       insertion 348.2 ps against 350) but the spread (12.1 ps median,
       23.3 ps largest, pending); clock shapes failed, 97 of the 99 upper
       clock nets changed in the array repair's routing.
   * - T10b
     - 153.60 um
     - T10a with slew, capacitance and fanout repaired in the hold rounds
       (``routed_electrical_repair``, as in the 1.1 GHz grade)
     - The same up to the hold rounds. Hold buffers 1,833 in the routed
       design. Sign-off (``--only power,electrical``): still 2 pins over
       the slew limit (0.3248 ns), since the flow's own timer did not see
       them over; power as T10a. Clock shapes failed as in T10a.
   * - T10c
     - 154.88 um
     - T10b's settings, target 52.7%; the extra 1.28 um goes to the
       centre cross
     - Placement 55.3% (centre cross 57.0%, bands 6% to 33%, channels 36%
       to 42%). Global route: 113 edges over by 120 tracks, all with free
       tracks, wire 567,974 um; setup +19.5 ps. The array repair added no
       cell (estimated -0.6 ps at the array corner), the routing of its
       nets took it to -31.9 ps, and the hold rounds' setup repair was
       taken back each time (worse when timed in full). 1,073 hold
       buffers; clock shapes passed (82 upper nets unchanged after the
       shields); insertion 320.5 ps, skew 38.1 ps; spare reach 23.19 um
       (``pclk`` flip-flops 37.15 um); SLVT 3.7%. Sign-off
       (``--only electrical,power,ir,slack,routing,drc,lvs,clocks``):
       setup +22.0 ps at SS (``mesh_w_in_side[2]`` to a clock gate's
       enable in input 3), hold +3.9 ps at FF (a spare flip-flop into a
       scan input), power 63.70 mW (within 64.08), IR drop 1.09%, DRC,
       routing, LVS, slack and clocks passed; failed electrical, 4 pins of
       the scan enable tree over the slew limit (worst
       ``scan_enable_2_216601/A`` at 0.3477 ns against 0.32 ns). Loaded view: switching setup -14.2 ps
       (``u_dma.u_rx.wr_valid`` to bank 3's ``wd_in[45]``), hold case
       +2.8 ps, seam +23.6 ps, insertion 334.1 ps, spread 5.4 ps median
       and 20.5 ps largest (pending).
   * - T10d
     - 153.60 um
     - T10b with edge bands of 8.0 um, so that the centre cross gains
       6 um each way (T10a's west band was 10% full)
     - Centre cross 55.8% at placement; global route 66 edges over by 75
       tracks, setup +8.6 ps. The flow stopped in the first repair after
       the shields: one ``Rect Only`` violation on a VDD piece on M5 at
       (79.21, 1.59) in the crowded rows mid-south, which the router could
       not mend in place.
   * - T10e
     - 156.16 um
     - T10b's settings, target 51.8%
     - Centre cross 57.2% at placement, bands 2% to 27%; global route 38
       edges over by 42 tracks, setup +14.4 ps. Stopped as T10d, at the
       same place.
   * - T10f
     - 157.44 um
     - T10b's settings, target 51.0% (the formula's 50.9% rounds up to
       158.72 um)
     - Centre cross 55.9%, bands 2% to 25%; global route 51 edges over by
       51 tracks, setup +8.8 ps. Stopped as T10d, at (74.09, 1.59).
   * - T10g
     - 154.88 um
     - T10c with a 10% slew margin and ports under case analysis in the
       hold rounds' electrical repair (``routed_electrical_options``), and
       the array repair's price of area for a share of the period set to
       10, which its messages then showed to be its default already (the
       setting was dropped)
     - Global route as T10c. The array repair began at -126.6 ps at the
       array corner (bank 3's ``wd_in[26]``) and ended at -0.6 ps
       estimated with 58 resized cells, short of its 20 ps margin: its
       buffering step was taken back as worse when timed in full. The
       first hold round's setup repair inserted 893 buffers (-13.4 ps to
       -5.7 ps estimated); routing its 4,367 nets took all six held
       passes, and the last pass's mend in place rerouted the upper clock
       nets (clock shapes failed). 2,073 hold buffers in the routed
       design, cell area 7,526 um². Sign-off
       (``--only electrical,power,ir,slack,routing,drc,lvs,clocks``): all
       eight passed, setup +39.8 ps, hold +4.8 ps, IR drop 1.09%, worst
       slew 0.293 ns against 0.32 ns; power 64.29 mW, over 64.08 mW. Own
       checks: insertion 324.9 ps, skew 40.1 ps; loaded view: switching
       setup +5.5 ps, hold case +0.6 ps, seam +20.1 ps, insertion with
       the couplings twice 361.5 ps against 350 ps (missed), spread
       18.7 ps and 29.8 ps; one side of a padded cell short of its site
       (a hold buffer of the first round); SLVT 1.6%; spare reach
       23.19 um.
   * - T10h
     - 156.16 um
     - T10g's settings, target 51.8%, after the change that lands each
       shield's tie wholly on its strap
     - The supply fault of T10e did not recur: the tie that had caused
       it, a VDD shield piece on M6 at y = 1.616 um whose via reached
       8 nm past the end of the VDD strap on M5, now ties to the VSS
       strap beside it. The array repair's routing ended by mending in
       place; the first hold round added 981 hold buffers. The flow
       stopped in the second hold round: one net open on M1 after the
       held wiring was merged.
   * - T10i
     - 154.88 um
     - T10g with a setup repair at the array corner that only swaps
       threshold voltages after each full repair (``array_vt_repair``)
     - The same slacks as T10g at every stage: the swap-only repair
       changed nothing after the full repair (tried alone on T10g's
       array repair it gained 4.4 ps, stopped by the router's clock-gate
       enables, which are already SLVT). The setting was taken out again.
   * - T10j
     - 154.88 um
     - T10i with setup margins of 25 ps after the tree and 20 ps on the
       global routes (``placement_setup_margin``,
       ``global_route_setup_margin``; 10 ps and 5 ps in 2.0), for the
       clock-gate enables from the mesh inputs, which had 10 ps to 20 ps
       at SS before routing and lost most at the array corner
     - Global route: 90 edges over by 92 tracks, all with free tracks,
       setup +21.7 ps. The array repair began at -137.3 ps and reached
       +18.6 ps estimated. The second hold round's setup repair put 847
       buffers in for 3 ps at three ends. Every held routing converged,
       none mended in place: clock shapes passed (82 upper nets
       unchanged). 1,073 hold buffers, cell area 7,381 um². Sign-off
       (the same eight checks, routing run again alone after the machine
       ran short of memory): all passed, setup +41.2 ps, hold +4.6 ps,
       IR drop 1.14%, power 63.80 mW. Own checks: insertion 320.1 ps,
       skew 36.8 ps; loaded view: switching setup +0.8 ps, hold case
       +3.2 ps, seam +16.1 ps, insertion 333.5 ps, spread 5.6 ps and
       17.0 ps (pending); SLVT 1.6%; spare reach 23.19 um (``pclk``
       flip-flops 37.18 um); two sides of padded cells short of their
       site, where the second hold round moved a flip-flop against a
       locked padded cell (the legalizer keeps only the padding of the
       cells it moves).
   * - T10k
     - 156.16 um
     - T10j's settings, target 51.8%
     - Global route: 43 edges over by 46 tracks, setup +24.4 ps. The
       first repair's routing mended in place (64 of 68 upper clock nets
       changed); the first hold round added 1,328 hold buffers, 2,062 in
       all. Power 64.47 mW (missed); setup +41.1 ps, hold +6.0 ps, IR
       drop 1.17%, the other sign-off checks passed. Insertion 306.3 ps,
       skew 46.7 ps; switching setup +6.8 ps, hold case +1.7 ps; one
       padded side short; SLVT 2.7%; spare reach 23.73 um (``pclk``
       48.98 um).
   * - T10l
     - 157.44 um
     - T10j's settings, target 51.0%
     - Global route: 56 edges over by 57 tracks, setup +15.4 ps. The
       first hold round's routing mended in place (79 of 99 upper clock
       nets changed); the second added 1,370 hold buffers, 2,439 in all.
       Power 64.11 mW (missed); setup +36.6 ps, hold +4.4 ps, the other
       sign-off checks passed. Insertion 308.8 ps, skew 60.5 ps;
       switching setup +5.4 ps; hold case -0.7 ps (missed); three padded
       sides short; SLVT 2.2%; spare reach 24.81 um (``pclk`` 42.28 um).
   * - T10m
     - 154.88 um
     - T10j's settings with up to 12 held-routing passes
       (``held_route_passes``), passes after the fifth over a wider area,
       and, from its array repair on, the swap-only repair left out and
       the padding of locked cells restored after each legalization
     - The same as T10j up to the array repair, which then reached
       +18.7 ps estimated. The third hold round freed two cells whose
       padding a moved cell had taken and legalized them again. The flow
       stopped in the third hold round: one net left open on M1 by the
       merge of a held-routing pass, which the rule check does not see and
       the wiring check after the last pass did.
   * - T10n
     - 156.16 um
     - T10k's settings with T10m's held routing and padding
     - Global route as T10k. Every held routing converged without a mend
       in place: clock shapes passed (68 upper nets unchanged). Two hold
       rounds freed cells for padding (no side short at the end). 1,196
       hold buffers, cell area 7,367 um², wire 490,560 um. Sign-off
       (eight checks): all passed, setup +45.3 ps, hold +4.5 ps, IR drop
       1.17%; power 64.19 mW, 0.11 mW over 64.08 mW. Own checks:
       insertion 299.8 ps, skew 48.1 ps; loaded view: switching setup
       +0.7 ps, hold case +3.1 ps, seam +22.9 ps, insertion 310.6 ps,
       spread 5.6 ps and 16.7 ps (pending); SLVT 2.7%; spare reach
       23.73 um (``pclk`` flip-flops 48.98 um). Every target but power.
   * - T10o
     - 157.44 um
     - T10l's settings with T10m's held routing and padding
     - Global route as T10l. Every held routing converged without a mend
       in place: clock shapes passed (99 upper nets unchanged). The second
       hold round freed four cells for padding (no side short at the
       end). 1,138 hold buffers, cell area 7,348 um², wire 470,562 um.
       Sign-off (eight checks): all passed, setup +45.2 ps, hold +4.4 ps,
       IR drop 1.06%, power 63.76 mW. Own checks: insertion 293.3 ps,
       skew 53.0 ps; loaded view: switching setup +19.6 ps, hold case
       +3.1 ps, seam +24.5 ps, insertion 305.8 ps, spread 4.4 ps median
       (met) and 19.6 ps largest (pending); SLVT 2.2%; spare reach
       24.81 um (``pclk`` flip-flops 42.28 um). Every target of these
       checks closed.
   * - T10p, T10r
     - 153.60 um, 154.88 um
     - T10q's settings at 153.60 um, and T10m's without the padding of
       locked cells restored, built beside T10q
     - Stopped in their first hold round when the held repair script,
       changed under them for the open-net hook, found no hook given; not
       run again (T10t takes T10p's place).
   * - T10q
     - 154.88 um
     - T10j's settings with T10m's held routing and padding, open nets of
       a held-routing pass routed again (``held_retry_open_nets``), and
       the hold rounds' setup repair without buffering
       (``hold_round_setup_options``); built as the level itself
       (``make DERIVATIVE=compact``)
     - Global route as T10j. The array repair reached +18.7 ps estimated;
       the hold rounds +3.9 ps, +1.6 ps and +19.4 ps estimated at the array
       corner. Every held routing converged: clock shapes passed (82 upper
       nets unchanged), no padded side short. 1,015 hold buffers, cell area
       7,277 um². Sign-off (``--only
       electrical,power,ir,slack,routing,drc,lvs,clocks``): slack, routing,
       DRC, LVS, power and IR drop passed, clocks cut short when the disk
       filled; electrical failed, three pins of the scan enable tree over
       the slew limit (``scan_enable_2_216601/A`` at 0.3276 ns against
       0.32 ns), which the flow's own timer showed only with ``scan_en``
       free of its case analysis. Own checks: insertion 320.2 ps, skew
       37.3 ps, clock layers 98.0%; loaded view: switching setup +12.5 ps,
       seam +18.2 ps, insertion 333.6 ps, hold case -1.6 ps (missed, at
       ``mesh_n_in_data[2]`` into the router's input 0 after the last
       round's routing moved that end by up to 9.7 ps), spread 5.4 ps and
       17.1 ps (pending); SLVT 1.6%; spare reach 23.19 um (``pclk``
       flip-flops 37.18 um).
   * - T10s
     - 157.44 um
     - T10o's settings, without the swap-only repair and with open nets
       of a held-routing pass routed again, built from the flow of commit
       25a5cae; its settings are those committed in ``flow/compact.tcl``
     - Global route: 56 edges over by 57 tracks, all with free tracks,
       setup +15.4 ps. The same as T10o up to the first hold round, which
       freed four cells for padding. Every held routing converged without
       a mend in place: clock shapes passed (99 upper nets unchanged), no
       padded side short, reserved tracks empty (86,048 shapes checked),
       clock layers 98.0%. 1,138 hold buffers, cell area 7,348 um²,
       37,920 cells routed with the spares (35,724 at detailed placement).
       Sign-off (eight checks): all passed, setup +42.4 ps, hold
       +4.3 ps, IR drop 1.04%, power 63.76 mW, sign-off latency and
       skew 233.20 ps, 34.17 ps. Own checks: insertion 293.2 ps, skew 53.1 ps;
       loaded view: switching setup +21.8 ps, hold case +3.1 ps, bare
       hold +4.0 ps, seam +25.4 ps, insertion 305.7 ps, skew 56.2 ps and
       61.1 ps, spread 4.4 ps median and 19.5 ps largest, both over release
       1.1's figures (pending); SLVT 2.2%; spare reach 24.81 um
       (``pclk`` flip-flops 42.28 um). GDS SHA-256 ``156498c9...``, DEF
       ``040470a1...``; the committed pin order, spare list and per-layer
       digest come from this layout. Every target of these checks closed.
   * - T10t
     - 153.60 um
     - T10q's settings with the scan enable tree in the electrical repair
       (``routed_electrical_scan_enable``) and a hold margin of 5 ps after
       routing (``routed_hold_margin``), built from the flow of commit
       608d381
     - Global route: 120 edges over by 121 tracks, one edge short of
       tracks; centre cross 56.7% full at detailed placement. The array
       repair reached +14.7 ps estimated; the hold rounds +0.4 ps, +5.4 ps
       and +20.0 ps. Every held routing converged: clock shapes passed
       (99 upper nets unchanged), no padded side short, reserved tracks
       empty. 1,531 hold buffers, cell area 7,384 um², 38,411 cells routed.
       Sign-off (``--only electrical,power,slack``): all passed, setup
       +43.6 ps, hold +5.7 ps, worst slew 0.2561 ns, power 64.02 mW
       against 64.08 mW (energy 261.1 nJ). Own checks: insertion
       319.3 ps, skew 47.0 ps; loaded view: switching setup +21.3 ps, hold
       case +4.0 ps, seam +14.6 ps, insertion 332.2 ps, skew 48.7 ps,
       spread 5.3 ps and 19.4 ps (pending); SLVT 2.2%; spare reach
       22.38 um (``pclk`` flip-flops 36.40 um). Every target of these
       checks closed; IR drop (0.93%), routing, DRC, LVS and clocks passed too (sign-off latency 270.61 ps, skew 34.20 ps, wire 477,237 um).
   * - T10u
     - 154.88 um
     - T10t's settings at 154.88 um
     - Global route: 73 edges over by 74 tracks. The array repair reached
       +11.5 ps estimated; the hold rounds +2.0 ps, +0.5 ps and +4.6 ps.
       Clock shapes passed (82 upper nets), no padded side short. 1,444
       hold buffers, cell area 7,311 um². Sign-off (``--only
       electrical,power,slack``): all passed, setup +36.9 ps, hold +5.7 ps,
       worst slew 0.2512 ns (the scan enable tree mended), power 63.59 mW.
       Loaded view: switching setup -1.7 ps (missed, ``mesh_e_in_data[31]``
       into input 1's persistent FIFO) and hold case -0.5 ps (missed,
       ``mesh_e_in_side[6]`` into input 1's worm FIFO); insertion 337.1 ps;
       SLVT 1.6%; spare reach 23.19 um.

Floorplan check
---------------

On T10a's placement, ``python3 scripts/check_floorplan.py`` with the
flow's and the derivative's settings passed all 16 items (square outline
of 153.60 um, 120 steps of 1.28 um; utilization 56.3% against 53.6% ± 4%).
Given 2.0's settings alone, the same placement failed the new outline item
(153.60 um against 166.40 um) and the utilization item (56.3% against
42% to 50%), which shows the new item failing on a bad input.

Sign-off of trial T10s
----------------------

``doc/images/routed_2.2_compact_t10s.png`` is T10s's layout picture
scaled to 568 pixels (``magick final.png -resize 568x568``), at the same
scale as ``doc/images/routed_2.0.png``'s 600 pixels for 166.40 um.

``signoff run`` on T10s's layout (configuration ``signoff/dmr_node_compact.toml``
with the trial's paths), excerpt of its summary::

    PASS  lvs          7 of 7 items passed, 151 s
    PASS  electrical   13 of 13 items passed, 232 s
    PASS  slack        42 of 42 items passed, 234 s
    PASS  routing      6 of 6 items passed, 429 s
    PASS  drc          3 of 3 items passed, 509 s
    PASS  power        4 of 4 items passed, 624 s
    PASS  ir           2 of 2 items passed, 740 s
    PASS  clocks       16 of 16 items passed, 1157 s
    figures: wire_length_um=4.708e+05 power_mw=63.761 period_ns=1 setup_slack_ns=0.04235 hold_slack_ns=0.004275
    SIGNOFF PARTIAL trial (not signed off): 8 passed; not run: lock, design, bench, ...

Worst paths: setup at SS in ``func`` +42.4 ps, ``mesh_s_in_valid`` to
``u_router.g_input[2].u_input.u_worm_fifo.stored[1]``; hold at FF in
both modes +4.3 ps, a scan hop from ``u_router.g_input[3]``'s worm FIFO
into ``u_router.g_input[0]``'s; the loaded view's switching setup
+21.8 ps at ``u_router.g_input[2].u_input.u_worm_fifo.stored[1]`` from
``mesh_s_in_valid``, and its hold case +3.1 ps at a scan input of
``u_router.g_input[1]``'s worm FIFO. Energy of the workload 260.0 nJ
(2.0: 261.3 nJ).

What bounded each side
----------------------

- The centre cross is 56% to 57% full at every side. The placer packs the
  logic to its density target wherever there is room, so a larger side
  widens the empty bands, not the centre (2.0: 50.2%).
- Power is the tightest target at every side. It follows the wire and the
  buffers that the repairs after routing add: 63.76 mW to 64.47 mW over
  trials T10g to T10s, against 2.0's 64.08 mW, with the SRAMs' 46.7 mW in
  each. The bulk steps of the repairs, 375 array buffers at 153.60 um
  (T10a), 893 and 847 setup buffers in one hold round (T10g, T10j) and
  1,300 to 1,400 hold buffers in one round (T10k, T10l), are what put a
  layout over.
- The held routing of the repairs after the shields, with six passes, did
  not always converge on the compact placements, and its last pass
  rerouted the upper clock nets (T10a, T10g, T10k, T10l); it also left a
  net open twice (T10h, T10m). Twelve passes, the later ones over a wider
  area, and open nets routed again, converged in every trial that used
  them.
- 153.60 um (T10a, T10b, T10d, T10t): power 0.1 mW over 2.0's, two pins
  over the slew limit, the upper clock nets rerouted, and with narrower
  bands the supply fault below; with every later setting (T10t) each
  target of the checks run closed, power within 0.06 mW of its bound.
- 154.88 um (T10c, T10g, T10i, T10j, T10m, T10q): the loaded view's
  switching setup at first (-14.2 ps, T10c), which the setup margins
  before routing closed (+0.8 ps to +12.5 ps after); power over 2.0's with
  the bulk setup buffering (T10g); the padding of locked cells (T10j); an
  open net (T10m); and in T10q the hold case (-1.6 ps) and the scan enable
  tree's slew (three pins at up to 0.3276 ns). With T10t's settings
  (T10u) the slew closed, and the switching setup (-1.7 ps) and hold case
  (-0.5 ps) missed narrowly: at this side the trials scatter about the
  loaded view's bounds.
- 156.16 um (T10e, T10h, T10k, T10n): the ``Rect Only`` supply fault
  mid-south until the shield ties were kept on their straps, then power
  (64.47 mW in T10k, 64.19 mW in T10n), with 490,000 um of wire against
  about 470,000 um at 154.88 um and 157.44 um.
- 157.44 um (T10f, T10l, T10o, T10s): the supply fault, then the upper
  clock nets and the hold case in T10l; T10o and T10s closed every target
  of the checks run.
