Run L1: the release layout in the loaded view
=============================================

Run A1 measured the release layout under a quiet, grounded wire on every
reserved M6 and M7 track. ``make array_wire_report`` now times the tile in a
loaded view, in which the array's wires may switch. It ran on the routed
design of release 1.0 (the layout of commit 256826f, signed off by run R2)
with the measurement scripts of commit 02aa039.

Loaded view
-----------

A minimum-width (0.032 um) wire is placed on the centre of every reserved
track across the whole die, 650 on M6 and 650 on M7. Each is a net of its
own with a pin at its lower or left end, since the extraction skips nets
without a terminal. The geometry check fails when a block shape touches a
stand-in wire or a reserved track has none. The loaded design is extracted
with every coupling kept (coupling threshold 0), because each stand-in wire
crosses thousands of block wires by a small amount each. Three copies of
that extraction are then written, in which every coupling between a block
net and a stand-in net is grounded and counted none, once or twice.
Couplings between block nets stay as the extraction gave them. The timing
check fails when no coupling to a stand-in wire is kept on either layer, to
avoid a stand-in wire tied to a supply passing silently.

Each case is timed in a session of its own, one corner per session.

.. list-table::
   :header-rows: 1

   * - case
     - couplings to the array's wires
     - timed
   * - bare
     - none present (the routed design's own extraction)
     - setup at SS in ``func``, hold at FF in both modes
   * - quiet
     - once on every net
     - setup at SS, hold at FF, both modes
   * - switching
     - twice on every net, capture clock by its spread
     - setup at SS, both modes
   * - hold case
     - none on the launch clock and data, twice on the capture clock
     - hold at FF, both modes
   * - clock
     - twice, late derate
     - ``clk`` insertion and skew at SS, SRAMs included

The capture clock of the switching case must not see the array's wires at
all, and a session reads one parasitics file. The spread of each register
clock pin (its late arrival with couplings twice less that with none) is
therefore added to that pin's 30 ps setup uncertainty, with no
reconvergence credit. An output takes the spread of its output delay's
reference pin, so the neighbour's capture clock is also taken without the
array's wires. The late spread carries the 5% late derate and is slightly
larger than the early one, which errs on the safe side by at most a tenth
of the spread.

In the hold case the timer's reconvergence credit removes the difference
on the common part of the launch and capture clocks. On paths from an input
or to an output, the credit taken against the reference pin (which stands
for the neighbour's clock) is given back, so the capture tile's whole clock
counts twice against the sender's with none. The seam is reported in the
hold case and in the switching case. Each half is timed against its own
reference pin, and that pin's spread is given back once in the sum, to
avoid counting the array's effect on the reference pin on both halves.

The stand-in is one minimum-width wire per reserved track, driven with a
slew no worse than the block's own maximum transition, and with no timing
window known to the tile. Any of them may switch at either edge, in either
direction.

Result on the release layout
----------------------------

The extraction kept 10.78 pF of coupling between 1,292 of the 1,300
stand-in nets and 4,826 block nets, 6.30 pF of it from the M6 wires and
4.48 pF from the M7 wires. Times are in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - target
   * - setup, SS, ``func``, bare
     - +37.4
     -
   * - setup, SS, ``func``, quiet
     - +0.3
     -
   * - setup, SS, ``func``, switching
     - -218.0
     - >= 0, missed
   * - setup, SS, ``shift``, switching
     - +4,079.9
     - >= 0, met
   * - hold, FF, bare, ``func`` and ``shift``
     - +6.5 and +6.5
     - >= 0, met
   * - hold, FF, ``func``, quiet
     - +5.3
     -
   * - hold, FF, hold case, ``func`` and ``shift``
     - -36.9 and -36.9
     - >= 0, missed
   * - seam hold margin, hold case, north to south
     - -19.9 (sum 3.1, needed 23.0)
     - >= 0, missed
   * - ``clk`` insertion, bare, none, once, twice
     - 271.1, 249.9, 293.5, 335.2
     - twice <= 350, met
   * - ``clk`` skew, twice
     - 49.3
     - <= 80, met
   * - clock spread at SS, range and median
     - 12.3 to 95.2, median 77.0
     -
   * - clock spread at FF, range and median
     - 5.9 to 53.6, median 41.9
     -

The seam allowance needed is the specification's, 5% of both tiles'
insertion plus the 8 ps hold uncertainty. The report ended::

    setup, slow, func, switching (ps)                    -218.0  >= 0  MISSED
    hold, fast, func, hold case (ps)                      -36.9  >= 0  MISSED
    hold, fast, shift, hold case (ps)                     -36.9  >= 0  MISSED
    seam hold margin, hold case, north-to-south (ps)      -19.9  >= 0  MISSED
    worst setup, slow_func_switching: u_router.g_output[2].u_output.out_data[25]$_SDFF_PP0_/D from u_regfile.route_port[9]$_SDFFE_PP0P_/QN
    worst hold, fast_func_hold: u_router.g_input[3].u_input.u_worm_fifo.g_entry[1].g_gate[2].bits[58]$_DFF_P_/SI from scan_in[1]

In the switching case 881 endpoints fall below zero (TNS -28.4 ns), 558 of
them in the router, led by its output registers. The mesh outputs and
``scan_out[6]`` miss as well. The worst path runs from a route register of
the register file to output 2 of the router. Its capture pin carries
92.8 ps of spread on top of the 30 ps uncertainty, and small cells drive
long upper-layer nets along the way::

      Cap   Slew  Delay   Time   Description
     29.3   76.7  100.4  685.7 v rebuffer2779/Y (BUFx5_ASAP7_75t_R)
     15.9  253.7  136.0  821.6 ^ _40911_/Y (OAI22x1_ASAP7_75t_R)
      4.2  106.0   98.0  919.7 v rebuffer5112/Y (INVx1_ASAP7_75t_R)
     11.2  181.9  120.8 1040.5 ^ rebuffer5113/Y (INVx1_ASAP7_75t_R)
                  -122.8 1137.7   clock uncertainty
                    12.6 1150.3   clock reconvergence pessimism
                         -218.0   slack (VIOLATED)

In the hold case 6,323 endpoints fall below zero, 6,061 of them on paths
from inputs, where the capture clock's whole spread at FF counts against
the path. The seam report gave back 42.6 ps of the reference pin's spread
to the hold sum and still found the north-to-south link short::

    link                   hold_out  hold_in hold_sum insert_out insert_in   needed   margin
    north-to-south             -8.6    -30.9      3.1     149.6     150.6     23.0    -19.9

Causes found
------------

The ``clk`` port is modelled by a BUFx4, which drove a 110 um net on M7 and
M6 to the tree's root at the centre. Of a spread of about 90 ps at the
latest sinks, 46 ps arose at the root, 20 ps in the port net and 26 ps in
the root buffer from its doubled input slew.

Above the sink-driving level, 41% of the clock nets' capacitance (227 of
560 fF) was coupling to the stand-in wires. Almost all of it is sidewall
coupling to the reserved tracks 0.096 um away on both sides, because the
clock's double-spacing rule puts it on the middle track of each group of
three free tracks. Each level of the tree added about 11 ps of spread.

Long data nets (100 to 230 um) on M6 and M7 run beside reserved tracks at
0.032 um, with 50 to 60% of their capacitance coupled to the stand-in
wires, and are driven by small cells (BUFx2, INVx1, OAI22x1). The OAI22x1
net of the worst path above is 5.6 fF with couplings none and 15.9 fF with
couplings twice.

Run A1 against this run
-----------------------

Run A1 estimated the switching case by doubling its grounded change, about
-30 ps of worst setup and 33 ps of clock spread. That fell short. A1 only
compared a grounded wire with the bare view. With the stand-in wires as
nets of their own the extraction keeps 10.8 pF of coupling to them, and
with the couplings counted none the block's own capacitance lies below the
bare view (insertion 249.9 ps against 271.1 ps). The spread between none and
twice is therefore 77 ps at the median, and the worst switching setup is
-218.0 ps.

Not run
-------

The loaded view times delay only. The glitch that a switching array wire
can put on a quiet block net is not analysed, and the TT corner is not
timed. The stand-in wires model one minimum-width wire per track, and a
wider array wire or one with a slower driver would differ. The sign-off
command sees only the bare view, so none of these figures is signed off.
The fixes that followed were tried in run T1.
