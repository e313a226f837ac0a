Runs
====

One row for each run that decided something. Slack is at the slow corner in
mode ``func`` with 5% OCV and 30 ps of setup uncertainty, before the clock
tree (ideal clocks), unless the stage says otherwise. Area is the standard
cell area without the SRAMs. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - 1fee26e
     - synthesis at depths 8, 12, 16
     - 0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,442 / 5,015 / 5,614
     - ``s1_trial_synthesis.rst``
   * - P1
     - 294c1fd
     - detailed placement, depth 12, die 161.28 um
     - +54.8
     - 0
     - -7.3
     - 0 (trial global route)
     - not routed
     - 6,120
     - ``p1_first_placement.rst``
   * - P2
     - 9e47057
     - detailed placement, depth 16, die 166.40 um
     - +53.0
     - 0
     - -7.6
     - not run
     - not routed
     - 6,906
     - ``p2_depth16_placement.rst``
   * - C1
     - 618ca1a
     - landing checks on a clean clone
     - as P1
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - ``c1_first_landing_checks.rst``
   * - B1
     - 40a08df
     - routed and merged to GDS
     - +17.4 (extracted)
     - 0
     - +4.6
     - 14 edges over the adjusted capacity, all with free tracks
     - 0
     - 12,888
     - ``b1_clock_tree_and_route.rst``
   * - F1
     - b647d6f
     - full sign-off, FAIL
     - +15.2
     - 0
     - +6.5
     - n/a
     - 0
     - 7,100
     - ``f1_first_signoff.rst``
   * - F2
     - 29182a3
     - full sign-off from a clean checkout, PASS
     - +33.1
     - 0
     - +4.1
     - n/a
     - 0
     - 7,203
     - ``f2_signoff_pass.rst``
   * - C2
     - 9ff14b3
     - landing checks on a clean clone, all five steps passed
     - as P2
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - ``c1_first_landing_checks.rst``
   * - X1
     - 26e4e5e
     - exception report and partial sign-off on the layout of F2
     - +33.1 (extracted)
     - 0
     - +4.1
     - n/a
     - n/a
     - 7,203
     - ``x1_exception_narrowing.rst``
   * - P3
     - 895857e
     - array pins across their reserved tracks, routed to GDS
     - +39.5 (extracted)
     - 0
     - +6.4
     - 9 edges over by one track, interior
     - 0
     - 7,277
     - ``p3_array_pins.rst``
   * - M1
     - 9725dba
     - proofs of the two surviving mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``m1_mutant_proofs.rst``
   * - F3
     - 6561983
     - full sign-off from a clean checkout with hand-off views, PASS
     - +38.5
     - 0
     - +6.5
     - 9 edges over by one track
     - 0
     - 7,277
     - ``f3_signoff_array_pins.rst``
   * - R1
     - 6e574cc
     - first release sign-off from a clean checkout, PASS with six planted faults
     - +38.5
     - 0
     - +6.5
     - 9 edges over by one track
     - 0
     - 7,277
     - ``r1_release.rst``
   * - A1
     - 90ee22b
     - release layout extracted with a wire on every reserved track
     - +5.0 (extracted)
     - 0
     - +6.1
     - n/a
     - n/a
     - 7,277
     - ``a1_array_wires.rst``
   * - R2
     - 256826f
     - release sign-off from a clean checkout with the saturation run and eight planted faults, PASS
     - +38.5
     - 0
     - +6.5
     - 9 edges over by one track
     - 0
     - 7,277
     - ``r2_release.rst``
   * - C3
     - 11fb7f0
     - landing checks on a clean clone with an empty home, all six steps passed in about 8 minutes
     - n/a (placement only)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - ``c1_first_landing_checks.rst``
   * - L1
     - 02aa039
     - release 1.0 layout in the loaded view (array wires as nets, couplings counted none, once and twice)
     - -218.0 (switching)
     - -28,447
     - -36.9 (hold case)
     - n/a
     - n/a
     - 7,277
     - ``l1_loaded_view.rst``
   * - T1
     - 48f8cbf to 5617d3f
     - layout trials X1 to X12 against the loaded view: port buffer, shields, repair after routing, long nets
     - -3.4 (switching, X12)
     - n/a
     - +5.7 (hold case)
     - n/a
     - 0 (router)
     - 7,258
     - ``t1_array_wire_trials.rst``
   * - F5
     - f9d922c
     - full sign-off of the loaded-view layout, PASS; own layer report failed (100 unpadded sides)
     - +30.4
     - 0
     - +7.1
     - 22 edges over by one track
     - 0
     - 7,259
     - ``f5_loaded_candidate.rst``
   * - F6
     - 1ee9b8b
     - full sign-off with padding kept by the repairs, PASS with every own check, recorded
     - +29.0
     - 0
     - +7.1
     - 22 edges over by one track
     - 0
     - 7,258
     - ``f6_release_candidate.rst``
   * - R3
     - 1f01e8a
     - release 1.1 sign-off from a clean checkout with ten planted faults, PASS, every own check passed; loaded-view setup miss listed
     - +29.0
     - 0
     - +7.1
     - 22 edges over by one track
     - 0
     - 7,258
     - ``r3_release.rst``
   * - T6
     - 808a03e
     - release 1.2 candidate with 848 spare cells, routed, every own check passed; sign-off not run
     - +32.9
     - 0
     - +8.6
     - n/a
     - 0 (router)
     - n/a
     - ``t6_spares_candidate.rst``
   * - F7
     - baf09b3
     - release 1.2 candidate, full sign-off from a clean checkout, PASS with every own check and every loaded-view target met, recorded
     - +36.7
     - 0
     - +8.5
     - 18 edges over by one track (run R5, same layout)
     - 0
     - 7,622
     - ``f7_release_candidate.rst``
   * - R5
     - bff1fd1
     - release 1.2 sign-off from a clean checkout with eleven planted faults, PASS, every own check passed, nothing pending
     - +36.7
     - 0
     - +8.5
     - 18 edges over by one track
     - 0
     - 7,622
     - ``r5_release.rst``
   * - T7
     - 9ebca2a
     - release 1.3 ECO trials on release 1.2's rebuilt layout: patch, routing on M1 to M5, sign-off of the ECO (30 passed, not recorded) and every own check on its layout
     - +35.6
     - 0
     - +8.5
     - n/a (ECO routed with every other wire held)
     - 0
     - 7,622
     - ``t7_eco_trials.rst``
   * - F8
     - 9ebca2a
     - releases 1.2 and 1.3 from a clean checkout, both recorded; 1.2 PASS, 1.3 every check but the committed spare list (stale, replaced in c297948), every own check passed on both layouts
     - +35.6 (1.3), +36.7 (1.2)
     - 0
     - +8.5
     - n/a
     - 0
     - 7,622
     - ``f8_release_candidate.rst``
   * - R6
     - c297948
     - releases 1.2 and 1.3 from a clean checkout at the release bars, both PASS, thirteen planted faults caught, every own check passed on both layouts, nothing pending
     - +35.6 (1.3), +36.7 (1.2)
     - 0
     - +8.5
     - n/a
     - 0
     - 7,622
     - ``r6_release.rst``
   * - T8
     - 610fdc2
     - release 2.0 flow trials T8a to T8g on the RTL with the window and the new spares; T8g routed to GDS, sign-off with ``--only`` (every layout, timing and power check passed), loaded view, clock shapes, repair report and the ECO with no patch
     - +39.3
     - 0
     - +4.2
     - 15 edges over by one track
     - 0
     - 7,360
     - ``t8_revision_trials.rst``
   * - F9
     - 1e2956d
     - release 2.0 candidate from a clean checkout, recorded (commit 8584cc6): SIGNOFF PASS, every own check and the ECO with no patch passed, layout byte for byte that of T8g; the loaded view's clock spread listed as pending
     - +39.3
     - 0
     - +4.2
     - 15 edges over by one track
     - 0
     - 7,360
     - ``f9_release_candidate.rst``
   * - R7
     - 8584cc6
     - release 2.0 from a clean checkout at the release bars: SIGNOFF PASS, sixteen planted faults caught, record 30 of 30, every own check and the ECO with no patch passed; layout byte for byte that of F9; the loaded view's clock spread the one own item pending
     - +39.3
     - 0
     - +4.2
     - 15 edges over by one track
     - 0
     - 7,360
     - ``r7_release.rst``
   * - T9a
     - 0cfad7f
     - 1.1 GHz grade, the 1.0 GHz flow unchanged at 909 ps, routed and signed off in the working tree: 28 checks passed, 12 pins over the slew limit (electrical) and no record row; loaded view met but the spread's largest figure
     - +24.9
     - 0
     - +2.4
     - 11 edges over by one track
     - 0
     - 7,325
     - ``t9_grade_trials.rst``
   * - T9b
     - 5687124
     - T9a with the electrical repair in the hold rounds: every sign-off check passed but the record, every own check and the ECO with no patch passed; 268.75 nJ against 269.1; the 1.0 GHz rebuild at the default settings byte for byte release 2.0's
     - +26.3
     - 0
     - +4.2
     - 11 edges over by one track
     - 0
     - 7,326
     - ``t9_grade_trials.rst``
   * - F10
     - 6e10b72
     - release 2.1 candidate from a clean checkout of 5687124, recorded, both grades: SIGNOFF PASS for each, every own check and the ECO with no patch passed; 1.0 GHz layout byte for byte release 2.0's, the grade's that of T9b (figures of the grade)
     - +26.3
     - 0
     - +4.2
     - 11 edges over by one track
     - 0
     - 7,326
     - ``f10_release_candidate.rst``
   * - R8
     - 6e10b72
     - release 2.1 from a clean checkout at the release bars, both grades (figures of the grade)
     - +26.3
     - 0
     - +4.2
     - 11 edges over by one track
     - 0
     - 7,326
     - ``r8_release.rst``

   * - T10a
     - 6f91c28
     - compact derivative at 153.60 um, routed and signed off in the working tree: 27 checks passed, power 64.176 mW against 64.08 (goals), 2 pins over the slew limit (electrical); upper clock nets moved by the array repair's routing
     - +47.4
     - 0
     - +4.6
     - 58 edges over by 62 tracks, all with free tracks
     - 0
     - 7,401
     - ``t10_compact_trials.rst``
   * - T10b
     - 6f91c28
     - T10a with the electrical repair in the hold rounds: the same 2 slew misses; clock shapes failed
     - n/a
     - n/a
     - n/a
     - as T10a
     - n/a
     - n/a
     - ``t10_compact_trials.rst``
   * - T10c
     - 6f91c28
     - compact derivative at 154.88 um: power 63.70 mW, hold, clocks, IR drop, DRC, routing, LVS passed; 4 pins of the scan enable tree over the slew limit; loaded view's switching setup -14.2 ps
     - +22.0
     - 0
     - +3.9
     - 113 edges over by 120 tracks, all with free tracks
     - 0
     - 7,347
     - ``t10_compact_trials.rst``
   * - T10d
     - 6f91c28
     - 153.60 um with 8 um edge bands: stopped in the first repair after the shields (a supply fault on M5 mid-south not mended)
     - n/a
     - n/a
     - n/a
     - 66 edges over by 75 tracks
     - n/a
     - n/a
     - ``t10_compact_trials.rst``
   * - T10e
     - 6f91c28
     - 156.16 um: stopped as T10d
     - n/a
     - n/a
     - n/a
     - 38 edges over by 42 tracks
     - n/a
     - n/a
     - ``t10_compact_trials.rst``
   * - T10f
     - 6f91c28
     - 157.44 um: stopped as T10d
     - n/a
     - n/a
     - n/a
     - 51 edges over by 51 tracks
     - n/a
     - n/a
     - ``t10_compact_trials.rst``
   * - T10g
     - 0bbe8da
     - 154.88 um, hold rounds' electrical repair with a slew margin and on case-analysis nets: every sign-off check run passed but power (64.29 mW); the first hold round's routing mended in place and moved the upper clock nets; loaded view's insertion 361.5 ps
     - +39.8
     - 0
     - +4.8
     - 113 edges over by 120 tracks, all with free tracks
     - 0
     - 7,526
     - ``t10_compact_trials.rst``
   * - T10h
     - 0bbe8da
     - 156.16 um with the shield ties on their straps: no supply fault; stopped in the second hold round on an open after merging held wiring
     - n/a
     - n/a
     - n/a
     - 38 edges over by 42 tracks
     - n/a
     - n/a
     - ``t10_compact_trials.rst``
   * - T10i
     - 0bbe8da
     - T10g with a threshold-voltage-only setup repair: the same slacks as T10g at every stage
     - n/a
     - n/a
     - n/a
     - as T10g
     - n/a
     - n/a
     - ``t10_compact_trials.rst``
   * - T10j
     - 0bbe8da
     - 154.88 um with setup margins of 25 ps and 20 ps before routing: every sign-off check run passed, power 63.80 mW, clock shapes passed, switching setup +0.8 ps; two padded sides short
     - +41.2
     - 0
     - +4.6
     - 90 edges over by 92 tracks, all with free tracks
     - 0
     - 7,381
     - ``t10_compact_trials.rst``
   * - T10k
     - 0bbe8da
     - 156.16 um with T10j's settings: power 64.47 mW; upper clock nets moved in the first repair's routing
     - +41.1
     - 0
     - +6.0
     - 43 edges over by 46 tracks
     - 0
     - 7,497
     - ``t10_compact_trials.rst``
   * - T10l
     - 0bbe8da
     - 157.44 um with T10j's settings: power 64.11 mW, hold case -0.7 ps; upper clock nets moved in the first hold round's routing
     - +36.6
     - 0
     - +4.4
     - 56 edges over by 57 tracks
     - 0
     - 7,509
     - ``t10_compact_trials.rst``
   * - T10m
     - aa386fc
     - 154.88 um with 12 held-routing passes and padding restored: stopped in the third hold round on a net left open by a held-routing pass
     - n/a
     - n/a
     - n/a
     - 90 edges over by 92 tracks
     - n/a
     - n/a
     - ``t10_compact_trials.rst``
   * - T10n
     - aa386fc
     - 156.16 um with T10m's held routing: every target of the checks run but power (64.19 mW)
     - +45.3
     - 0
     - +4.5
     - 43 edges over by 46 tracks
     - 0
     - 7,367
     - ``t10_compact_trials.rst``
   * - T10o
     - aa386fc
     - 157.44 um with T10m's held routing: every target of the checks run closed, power 63.76 mW
     - +45.2
     - 0
     - +4.4
     - 56 edges over by 57 tracks, all with free tracks
     - 0
     - 7,348
     - ``t10_compact_trials.rst``
   * - T10q
     - 25a5cae
     - 154.88 um built as the level, hold rounds' setup repair without buffering: hold case -1.6 ps and three scan-enable pins over the slew limit
     - n/a
     - n/a
     - n/a
     - 90 edges over by 92 tracks
     - 0
     - 7,277
     - ``t10_compact_trials.rst``
   * - T10s
     - 25a5cae
     - 157.44 um with the settings committed in flow/compact.tcl: every target of the checks run closed; the views committed before release 2.3 came from it
     - +42.4
     - 0
     - +4.3
     - 56 edges over by 57 tracks, all with free tracks
     - 0
     - 7,348
     - ``t10_compact_trials.rst``
   * - T10t
     - 608d381
     - 153.60 um with the scan enable tree repaired and a 5 ps hold margin: every target of the checks run closed, power 64.02 mW; IR drop (0.93%), routing, DRC, LVS and clocks passed too (sign-off latency 270.61 ps, skew 34.20 ps, wire 477,237 um)
     - +43.6
     - 0
     - +5.7
     - 120 edges over by 121 tracks, one edge short of tracks
     - n/a
     - 7,384
     - ``t10_compact_trials.rst``
   * - T10u
     - 608d381
     - 154.88 um as T10t: loaded view's switching setup -1.7 ps and hold case -0.5 ps; power 63.59 mW
     - +36.9
     - 0
     - +5.7
     - 73 edges over by 74 tracks
     - n/a
     - 7,311
     - ``t10_compact_trials.rst``
   * - F11
     - fb68b8f
     - the transmit-head fix, three levels from a clean clone with three hold rounds, stopped: ``dmr_node``'s loaded view missed switching setup (-7.3 ps); a fourth round on each layout met every loaded-view target
     - +32.3
     - 0
     - +4.0
     - n/a
     - 0
     - 7,216
     - ``f11_record_candidate.rst``
   * - F12
     - 2aabcf3
     - release 2.3 recorded, three levels with four hold rounds: SIGNOFF PASS and every own check on each (figures of ``dmr_node``)
     - +34.5
     - 0
     - +4.1
     - n/a
     - 0
     - 7,216
     - ``f12_record.rst``
   * - R9
     - 559bb36
     - release 2.3 at the release bars in F12's clone (layouts reused): SIGNOFF PASS for ``dmr_node``, 16 planted faults caught; the grade and the derivative not finished at the release bars
     - +34.5
     - 0
     - +4.1
     - n/a
     - 0
     - 7,216
     - ``r9_release.rst``
