Run T1: layout trials against the array's wires
================================================

Run L1 found the release layout short in the loaded view by 218 ps of
switching setup and 37 ps of hold in the hold case. The layout was then
changed in a series of trials. Each was a full rebuild of the flow (about 4
to 7 minutes) measured by the same ``make array_wire_report``. The trials
were measured with the project's own scripts only and none was signed off.
The figures of the final candidate are in a later run record.

Results
-------

Times are in ps. Setup is at SS in ``func``, hold at FF, insertion and skew
at SS with the late derate, and the spread is the median at SS. The seam
margin is that of the worst link in the hold case. The targets are those of
run L1 (setup and hold at least 0, insertion at most 350 ps with couplings
twice, skew at most 80 ps, seam margin at least 0).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup bare
     - setup quiet
     - setup switching
     - hold bare, ``func`` / ``shift``
     - hold case, ``func`` / ``shift``
     - insertion bare / twice
     - skew twice
     - clock spread
     - seam hold margin
   * - L1
     - release 1.0 layout
     - +37.4
     - +0.3
     - -218.0
     - +6.5 / +6.5
     - -36.9 / -36.9
     - 271.1 / 335.2
     - 49.3
     - 77.0
     - -19.9
   * - X1
     - buffer at the ``clk`` port
     - +34.8
     - +1.7
     - -165.1
     - +6.4 / -1.4
     - -25.5 / -33.4
     - 267.4 / 317.4
     - 50.3
     - 55.2
     - -13.8
   * - X2
     - X1, upper clock wires twice as wide
     - +17.3
     - -1.6
     - -152.3
     - +5.0 / -13.2
     - -30.4 / -49.0
     - 271.3 / 319.4
     - 50.5
     - 50.5
     - -19.4
   * - X3, no repair
     - X1, clock shields, no repair after them
     - +29.4
     - -0.5
     - -119.3
     - +2.4 / -26.2
     - -2.0 / -36.9
     - 322.2 / 335.6
     - 53.7
     - 4.2
     - +15.4
   * - X3
     - X1, clock shields, routed repair of ``func`` hold on extraction
     - +27.8
     - -1.2
     - -121.5
     - +8.5 / -26.2
     - +7.2 / -37.0
     - 322.2 / 335.6
     - 53.7
     - 4.2
     - +20.5
   * - X4
     - X3, long nets on M2 to M5
     - +8.5
     - -12.6
     - -68.4
     - +8.5 / +8.5
     - +6.9 / +6.9
     - 322.2 / 335.2
     - 53.2
     - 4.4
     - +23.7
   * - X5
     - X3, array corner pass in the routed repair before its hold passes
     - +33.5
     - +8.9
     - -27.9
     - +10.9 / +10.9
     - +7.3 / +7.3
     - 322.2 / 335.6
     - 53.7
     - 4.2
     - +19.9
   * - X6, X8
     - long nets and the array corner pass, clock rerouted by repair
     - +27.5
     - +18.1
     - -61.2
     - +5.3 / +5.3
     - -39.0 / -39.0
     - 273.4 / 328.2
     - 56.2
     - 60.1
     - -23.4
   * - X7
     - X5, clock cells and nets held during repair
     - +37.4
     - +6.9
     - -43.4
     - +10.9 / +10.9
     - +7.3 / +7.3
     - 322.2 / 335.6
     - 53.7
     - 4.2
     - +19.9
   * - X9
     - array repair as its own stage after hold repair, clock held, hold
       padded by 5 ps
     - +12.7
     - +10.2
     - -13.7
     - +10.9 / +10.9
     - +7.3 / +7.3
     - 322.2 / 335.6
     - 53.7
     - 4.2
     - +17.7
   * - X10
     - X9, long nets on M2 to M5
     - +9.4
     - +6.4
     - -2.3
     - +10.7 / +10.7
     - +2.7 / +2.7
     - 322.2 / 335.2
     - 53.2
     - 4.5
     - +16.9
   * - X11
     - X10 without hold padding in the array repair
     - +22.7
     - +14.9
     - -3.4
     - +8.5 / +8.5
     - +5.7 / +5.7
     - 322.2 / 335.2
     - 53.2
     - 4.4
     - +15.7
   * - X12
     - X11 with 20 ps of margin in the array repair
     - +25.0
     - +18.8
     - -3.4
     - +8.5 / +8.5
     - +5.7 / +5.7
     - 322.2 / 335.2
     - 53.2
     - 4.4
     - +15.7

The row for X6 and X8 gives X8. X6 came within 1.1 ps of it (bare setup
+28.4 ps, hold case -37.9 ps).

Clock
-----

X1 puts a BUFx16f at the ``clk`` pin to drive the net to the tree's root
(commit 48f8cbf), since the port driver's weak edge let the array's wires
move the whole tree. The spread at the latest sink fell from 85 to 63 ps
and switching setup from -218.0 to -165.1 ps. X2 also doubled the width of
the upper clock wires on M6 and M7. It took the median spread only from
55.2 to 50.5 ps and cost 17.5 ps of bare setup. It was dropped.

X3 adds clock shields after detailed routing (commit 405d58f). A supply
wire of minimum width goes on each free track beside a clock wire on M6
and M7, tied by single vias to the M5 or M8 straps of one supply that it
crosses. Pieces that cross no strap, or that would come within 0.032 um of
another net's shape (0.048 um of one that is not a clock wire), are left
out. On X3 they came to 5,873 um in 806 pieces with 1,411 vias, and the
router's DRC check found no violation. The reserved tracks stay empty. The
median spread fell to 4.2 ps at SS (12.1 ps at most) and 2.2 ps at FF.
Because the shields add ground capacitance (upper clock nets 0.140 to
0.247 fF/um), bare insertion rose from 267 to 322 ps, while the insertion
with couplings twice stayed at 335.6 ps, under the 350 ps target.

Repair after the shields
------------------------

The shields move the tree's latencies after every earlier repair. Without
a repair after them, ``func`` hold in the hold case fell to -2.0 ps and
bare ``shift`` hold to -26.2 ps. A routed repair stage between detailed
routing and finish now repairs hold on extraction once the shields are in
(X3). A second pass in ``shift`` mode repairs the ``scan_en`` paths, which
no earlier stage times, and took bare ``shift`` hold from -26.2 to
+10.9 ps (X5).

Data nets and the array corner
------------------------------

Nets whose pins span more than 60 um (1,233 nets) are held to M2 to M5 at
global route (X4), away from the reserved tracks. Switching setup rose from
-121.5 to -68.4 ps, while bare setup fell from +27.8 to +8.5 ps.

X5 repairs setup against a third corner with the loaded view's parasitics
(couplings twice) next to the bare slow corner, with 12 ps of margin for
the clock's own spread, inside the routed repair before its hold passes.
Switching setup rose to -27.9 ps. In X6 and X8 the same pass with the long
nets rerouted the clock during its incremental routing, after which only
34% of the upper clock wire still had a shield beside it (88% in X7). The
spread went back to a median of 60.1 ps and the hold case to -39.0 ps.
Repair therefore holds the clock cells and nets (X7, commit 1abbccf), and
missing shields are added after any later routing. Holding the clock cost
switching setup against X5 (-43.4 against -27.9 ps).

In X5 and X7 the hold buffers inserted after the array corner pass took
back part of what it had gained. X9 moves the array repair to a stage of
its own after the hold repair in both modes (commit 89cf2d9). Switching
setup rose to -13.7 ps, but bare setup fell to +12.7 ps. The stage
rechecked hold with 5 ps of margin and padded 1,588 endpoints that met hold
narrowly with 871 hold buffers, which cost about 25 ps of bare setup against
X7. X10 added the long nets and reached
-2.3 ps of switching setup with +9.4 ps bare.

X11 drops the hold padding from the array repair (commit a893306) and
reaches -3.4 ps of switching setup with +22.7 ps bare. Seven endpoints
stay below zero, all of them paths from or to mesh ports. Their paths end
in small cells on nets of 40 to 60 um, and the repair aimed at 12 ps above
the array corner while the loaded view also gives back the reconvergence
credit that a port path takes against its reference pin (35 ps on the
worst, ``mesh_e_out_data[16]``). X12 raises the margin to 20 ps (commit
5617d3f): the repair then stops with setup left unrepaired on those same
paths and the figure stays at -3.4 ps, with bare setup at +25.0 ps. A
last trial raised the setup uncertainty of the reference pins by that
credit in the array repair. It changed no cell and was dropped. The seam
sums of both tiles in the switching case stay at +14.2 ps or more at every
link, before the budgets' 130 ps overlap.

Kept and dropped
----------------

Kept are the port buffer, the clock shields, the routed repair with its
``shift`` pass, the array repair as a stage of its own with the clock held
and without hold padding, with 20 ps of margin, and the long nets on M2 to
M5. Dropped are the wider clock wires, the array corner pass inside the
routed repair, the 5 ps of hold padding in the array repair, and the raised
uncertainty of the reference pins.

Not checked
-----------

No trial was signed off, and the figures come from the project's own
scripts only. X12 is the layout that the sign-off run F4 rebuilds from a
clean checkout. Every trial missed switching setup in ``func``, X12 by
3.4 ps on mesh port paths. The TT corner, the glitch from switching array
wires and the seam in the switching case were not compared across trials.
