Run F11: first layouts with the transmit-head fix, stopped
===========================================================

A clean clone of commit fb68b8f (the head's source coordinates taken at
the DMA output register, the crossing reason of the request holding
registers corrected) was built with ``make signoff SIGNOFF_FLAGS=--record``
at the flow's pinned 12 threads, in a folder outside the project's parent,
so the lock check had no locked copy to compare (N/A). The three layouts
were built side by side from synthesis in 33 minutes. The run was stopped
during the sign-off of ``dmr_node_1100``, once ``dmr_node``'s own checks had
shown a miss that called for a flow change (below); it recorded nothing
that was committed.

What it found on ``dmr_node``
-----------------------------

Sign-off 1.6d::

    SIGNOFF FAIL dmr_node (not signed off): 27 passed; failed: rebuilt;
      not applicable: lock, frozen, antenna, levels, faults, record
    fail doc/spares.tsv: differs from build/handoff/spares.tsv

The committed spare list was release 2.0's: the spares keep their places,
but their clock-leaf, scan-enable and scan-input nets are the new
layout's. Every other check passed: setup +32.3 ps at SS in ``func``,
hold +4.0 ps at FF, power 63.07 mW on the workload at TT, IR drop 0.90%,
cell area 7,215.86 um², DRC, routing and LVS clean.

Of the own checks, all passed but the loaded view
(``array_wire_timing``)::

    setup, slow, func, switching (ps)                      -7.3  >= 0  MISSED
    hold, fast, func, hold case (ps)                        3.2  >= 0  met
    seam hold margin, hold case, east-to-west (ps)         20.4  >= 0  met
    worst setup, slow_func_switching: u_router.g_output[0].u_output.out_data[13]$_SDFF_PP0_/D
      from u_regfile.route_port[10]$_SDFFE_PP0P_/QN

The path runs from the register file's route select through the north
output's crossbar, with two INVx1 from the timing repair before routing
driving 14.4 fF and 13.1 fF (slews of 222 ps and 164 ps) and an AO332x1
driving 9.5 fF into the output register. The repair report shows where
it came from: the third hold round estimated the array corner's setup at
+3.1 ps after its repair, and its own routing, which no later round
repairs (design review, row G1), took the end to -7.3 ps::

    stage              buffers      fast  fast est      case  case est     moved
    12_hold_repair_2        82       3.3       4.7      -9.1       3.0      13.4
    12_hold_repair_3        12       3.3       4.6      -0.8       3.1       9.4

The ECO flow with no patch found 33 of 44 GDS layers different from the
committed digest, which was release 2.0's layout's.

The fourth round
----------------

The stage databases of this run were copied into a working build, and a
fourth hold round (``make gds HOLD_ROUNDS="1 2 3 4"``, 12 threads) was run
on each of the three layouts, then the loaded view's own check:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``dmr_node``
     - ``dmr_node_1100``
     - ``dmr_node_compact``
   * - array corner setup before the round, as the session times it
     - -2.9 ps
     - +11.1 ps
     - +18.4 ps
   * - worst movement since the third round
     - 5.8 ps
     - 5.6 ps
     - 6.2 ps
   * - loaded view, switching setup
     - +13.4 ps
     - +4.9 ps
     - +10.4 ps
   * - loaded view, hold case
     - +2.8 ps
     - +3.1 ps
     - +3.1 ps
   * - seam hold margin
     - +23.3 ps
     - +21.9 ps
     - +22.9 ps
   * - clock spread, median and largest (pending item)
     - 4.3 ps, 17.2 ps
     - 6.3 ps, 22.7 ps
     - 4.7 ps, 17.8 ps

With four rounds every target of the loaded view is met on all three
layouts, the spread (a pending item) aside. The flow was changed to four
rounds (commit 0cffc1a), and the digests, spare lists and pictures of these
four-round layouts were committed (2aabcf3). A clean build at that commit
makes the same layouts, since the first three rounds are this run's and the
fourth runs at the same thread count on the same inputs; run F12 builds
them again and signs them off.
