Run T8: trials of release 2.0's flow
=====================================

Release 1.3's window was folded into the RTL (commit 29b962a) and the spare
groups gained the x4 pair and the ``pclk`` flip-flops (commit 4c4a8bc).
Every trial below built that design from synthesis in the working tree,
``make gds`` at 8 or 12 threads, and judged it at the stage named. The
loaded-view figures come from ``make array_wire_timing`` on the stage's
database; the clock spread is the late arrival at SS with the array's
couplings counted twice less that with none, over 12,617 clock pins.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - trial
     - flow
     - result
   * - T8a
     - release 1.3's repair stages unchanged
     - 4,681 hold buffers in the routed design: 789 at placement, 762
       after global routing, 1,833 in the first repair after routing and
       1,297 in the hold stage. The tool's hold repair pads every end that
       meets the margin narrowly: the first repair after routing found four
       violating ends and added 1,013 buffers for them. Area 13,424 um²
       with the SRAMs; sign-off power 64.279 mW (``--only size,power``).
   * - T8b
     - repairs after the shields change cells only, with the clock held,
       and route the changed nets in a session of their own with every
       other wire held (M2 to M7); hold repaired at missed ends only after
       routing, three rounds with the hold case bounded in the session
     - 1,607 hold buffers (1,551 of them before routing, 56 after). Loaded
       view: hold bare +3.6 ps, hold case +3.0 ps, seam +25.3 ps, clk
       insertion 319.2 ps and skew 53.6 ps, but switching setup -20.9 ps
       at ``mesh_s_out_data[57]``, and the clock spread 5.4 ps median,
       17.5 ps at most. The spread at the shield checkpoint was already
       5.5 ps and 17.5 ps: the repairs no longer move it.
   * - T8c
     - the tracks beside each reserved M6 and M7 track blocked during
       global and detailed routing
     - 388 shorts on M6 left by the router: the vias between M5 and M7
       found no landing. Stopped.
   * - T8d
     - the nets above the leaf level routed first
     - spread at the shield checkpoint 5.2 ps median, 16.5 ps at most;
       insertion and skew unchanged (314.3 ps, 52.9 ps)
   * - T8e
     - T8d with the tracks beside each reserved M7 track blocked during
       routing
     - spread 3.1 ps median, 11.3 ps at most, but skew 96.5 ps (limit
       80 ps) and insertion 334.5 ps, since the tree's M7 wires had to
       detour; bare hold -48.8 ps at the shield checkpoint, and the first
       repair after routing needed 1,211 hold buffers. Dropped.
   * - T8f
     - T8d, hold repaired at missed ends only before routing too, the held
       routing on M2 to M5
     - 311 hold buffers before routing and 186 in the first repair after
       it. The array-corner setup repair estimated +31.9 ps (slow) and
       +22.6 ps (array corner) but read -37.4 ps and -92.0 ps once its
       6,692 nets were routed: the held routing had freed every signal
       net with wire over a changed cell on M1 to M3 and kept them all
       below M6. Stopped.
   * - T8g
     - T8d, the held routing on M2 to M7, and a signal net freed only where
       its M1 or M2 wire lies within 0.1 um of a changed cell's pin; every
       repair round also mends array-corner setup at 20 ps
     - the flow of release 2.0 at 12 threads, 33 minutes from synthesis
       to GDS. Hold buffers: 311 before routing, 813 after the shields,
       1,124 in all. Loaded view: every target met but the clock spread
       (median 5.5 ps, at most 16.5 ps): switching setup +10.9 ps, hold
       bare +3.6 ps, hold case +3.0 ps, seam +22.4 ps, clk insertion
       319.2 ps and skew 52.6 ps with the couplings twice, 59.3 ps from the
       latest twice to the earliest none. No wire or via of the 109 clock
       nets above the leaf level changed after the shields (11,408 shapes
       compared). The ECO with no patch on this layout changed no cell or
       net, and its GDS equals the layout's on all 44 layers.

Repairs of trial T8g, from ``make repair_report`` (hold slack in ps before
each repair and as the repair estimated it, the worst and median movement
of the ends the stage before repaired, and the nets routed with every other
wire held)::

    stage              buffers      fast  fast est      case  case est     moved    median     nets passes    clock
    12_routed_repair       186      -8.7       3.1         -         -         -         -     1585      4        0
    12_array_repair          4      -0.2       1.4         -         -       6.8       0.0      968      6        6
    12_hold_repair_1       403       1.0       4.7      -6.5       3.1       4.0      -0.0     7781      5       29
    12_hold_repair_2       182       4.3       4.7      -4.5       3.1      12.5      -0.0     1188      2        1
    12_hold_repair_3        38       4.7       4.7      -0.9       3.1       7.3      -0.0      250      1        0
    repair report: 813 hold buffers added after the shields, 1124 hold buffers in the routed design

The routing of a round moves the ends it touches by a median of 0.0 ps,
but by up to 12.5 ps (99% within 6.6 ps), so the 3 ps margin leaves the
last of them to the next round; the hold case read -0.9 ps before the last
round, which added 38 buffers, and +3.0 ps on the finished layout.

Sign-off of trial T8g
---------------------

The sign-off command ran on T8g's layout with ``--only`` every check but
the lock and the function checks (``make function`` had passed on the same
RTL: lines 598 of 598, branches 259 of 259, mutants 29 of 30, control 19
of 20). Every check that ran passed but ``goals``, which asks for the
bench's figures, and the bench had not run::

    PASS  slack        42 of 42 items passed, 133 s
    PASS  lvs          7 of 7 items passed, 149 s
    PASS  routing      6 of 6 items passed, 231 s
    PASS  gatesim      24 of 24 items passed, 341 s
    PASS  power        4 of 4 items passed, 348 s
    PASS  drc          3 of 3 items passed, 366 s
    PASS  ir           2 of 2 items passed, 409 s
    figures: synth_cells=29028 die_area_um2=27689 core_area_um2=26780 cell_area_um2=7359.7 wire_length_um=4.8507e+05 power_mw=64.078 period_ns=1 setup_slack_ns=0.039298 hold_slack_ns=0.004228 timed_endpoints=66785 exceptions=7 excepted_endpoints=776 max_delays_ns=11

Against release 1.3 (run R6), the cell area fell from 7,622.32 um² to
7,359.66 um² and the power from 64.6351 mW to 64.078 mW, both with the
spares; setup rose from +35.6 ps to +39.3 ps and hold at FF fell from
+8.45 ps to +4.23 ps, since no end is padded beyond the margin. The
clock latency is 250.35 ps and the skew 34.49 ps (1.3: 247.92 ps and
31.33 ps), and the IR drop 0.89% on VDD and 0.87% on VSS.
