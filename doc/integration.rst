===================
Integration notes
===================

The array places sixteen ``dmr_node`` tiles as a 4x4 mesh and abuts them
edge to edge. The tile is square (166.40 um, a multiple of 1.28 um), and
every tile is placed in the same orientation (R0), never mirrored, so that
reserved tracks, power straps and the mesh pins line up across every seam.
The mesh pins of opposite edges are mirror images of each other, which is
what lets an unmirrored neighbour meet them.

Figures below are those of the layout of release 2.0 as built by run F9,
unless stated otherwise; a figure of an earlier release names its run.
Release 2.3 changes the RTL (a transmit head takes its source coordinates
as it is sent) and builds every level's layout again (run F12). Its pins,
pin order, outline, power grid and spare places are 2.0's; its own clock
tree, timing figures and spare nets are given in the run record of F12,
and the tables of this document that name run F9 were not measured again
on it.
Figures that rest on the SRAM's abstract, typical-only model are
estimates. The 1.1 GHz grade ``dmr_node_1100`` drops into the same place
in an array of 1.1 GHz tiles, and section Speed grades gives its figures
where they differ.

Views
=====

``make handoff`` builds every view from the routed design into
``build/handoff/`` and writes ``manifest.txt`` there with the size of each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``dmr_node.gds``
     - merged GDS of the routed design, as sign-off reads it
   * - ``dmr_node.lef``
     - abstract (see section Abstract)
   * - ``dmr_node.v``, ``dmr_node.pg.v``
     - routed netlist, without and with supply connections
   * - ``dmr_node.spef``
     - parasitics of the routed design. The kit's extraction rules hold one
       RC model, so the same file serves the slow and the fast corner.
   * - ``dmr_node_func.sdc``, ``dmr_node_shift.sdc``
     - constraints of each mode, written flat by the timer after the clock
       tree, with propagated clocks
   * - ``dmr_node_slow.lib``, ``dmr_node_fast.lib``
     - timing models of the functional mode (see section Timing models)
   * - ``dmr_node_shift_slow.lib``, ``dmr_node_shift_fast.lib``
     - timing models of the scan shift mode
   * - ``pin_order.tsv``
     - every pin with its direction, edge, layer and position, and the
       reserved track that reaches each array pin
   * - ``spares.tsv``
     - every spare cell with its group, lower-left corner and the net on
       each input (see section Metal changes)

The committed pin order, ``doc/pin_order.tsv``, is generated from the
routed design, and ``make handoff`` fails when it differs from the one just
built.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - edge
     - mesh pins
     - array pins
     - pins
   * - north
     - M5
     - M6
     - ``proc_n_*`` and the ``mesh_n_*`` link
   * - east
     - M4
     - M5
     - ``proc_e_*`` and the ``mesh_e_*`` link
   * - south
     - M5
     - M6
     - ``proc_s_*``, the ``mesh_s_*`` link, and in the middle ``clk``,
       ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``scan_en``,
       ``scan_in`` and ``scan_out``
   * - west
     - M4
     - M5
     - ``proc_w_*`` and the ``mesh_w_*`` link

Mesh pins connect by abutment with no wiring. Bit *i* of
``mesh_n_out_data`` lies at the x of bit *i* of ``mesh_s_in_data``, and
``mesh_e_out_*`` faces ``mesh_w_in_*`` in the same way, credits included.
Every other span on an edge (the processor ports and the south middle) is
kept free on the opposite edge, so no two unrelated pins touch in a seam.

The processor ports and the south middle pins (the array pins) are reached
from above on the reserved tracks. Each array pin is a 0.16 um shape on the
layer just below its own reserved track and crosses it. The array routes on
the reserved track over the tile and drops one via onto the pin: M6 to M5
for an east or west processor pin, M7 to M6 for the others. The array pins
stand one reserved track (0.256 um) apart and stop 0.032 um to 0.064 um
inside the die edge. ``pin_order.tsv`` names the reserved track of each
array pin by layer, index and coordinate.

Abstract
========

The abstract obstructs M1 to M5 and M8 over the whole tile except the pin
shapes. On M6 and M7 it obstructs each run of three free tracks from the
low edge of the first to the high edge of the last, so every reserved track
(every fourth track counted from the tile origin, indices 0, 4, 8 and so
on, 0.256 um apart) is open with exactly the minimum spacing on both sides,
and so are the M6 array pins. The array's router can therefore use only the
reserved tracks over the tile, and the tile leaves them empty. The supply
pins ``VDD`` and ``VSS`` are the M9 straps. The abstract carries no antenna
data.

Clocks
======

``clk`` enters in the middle of the south edge and ``pclk`` next to it.
A BUFx16f stands at the ``clk`` pin. On the routed design of release 2.0
the ``clk`` tree reaches 12,535 sinks, SRAMs and the 106 ``clk`` spare
flip-flops included, in 254.8 ps to 306.8 ps at the slow corner with the
late derate and late slews on every cell (skew 52.0 ps, own clock report,
run F9). Sign-off puts the mean arrival at the ``clk`` registers at
250.35 ps at SS and 152.30 ps at FF, with 18.5 ps at most between a port
register and that mean (run F9).

The insertion delay from the ``clk`` pin to the registers at the ports of
each edge, midway between the early and the late derate, on the layout of
release 2.0 (``make clock_structure`` on the bare tile of the rebuild in
run T9, byte for byte that of run F9; outputs count the registers in their
fan-in, inputs the registers that capture them, and the processor port
both):

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - edge
     - mesh output, slow
     - mesh output, fast
     - mesh input, slow
     - mesh input, fast
     - processor port, slow
     - processor port, fast
   * - north
     - 243.7 to 257.6
     - 148.9 to 155.7
     - 209.9 to 256.7
     - 127.5 to 158.7
     - 245.8 to 262.8
     - 145.9 to 159.1
   * - east
     - 242.1 to 257.2
     - 145.4 to 156.5
     - 209.0 to 268.6
     - 129.0 to 167.2
     - 244.5 to 260.6
     - 147.4 to 158.8
   * - south
     - 242.2 to 257.8
     - 145.5 to 157.2
     - 210.0 to 256.6
     - 128.4 to 155.4
     - 248.6 to 259.0
     - 147.0 to 160.4
   * - west
     - 247.0 to 259.2
     - 143.8 to 157.4
     - 207.0 to 258.4
     - 124.4 to 156.9
     - 245.9 to 258.2
     - 146.5 to 155.1

Figures are in ps. The lowest mesh input figures are the clock gates that
enable the input buffers.

With the array's wires on the reserved tracks the clock moves little,
since shields stand between them and most of the upper clock wire. Per
clock pin, the late arrival at SS with the couplings counted twice less
that with none is 1.2 ps to 16.5 ps, 5.5 ps at the median (run F9). No
upper clock wire moves after the shields are laid, so this is the spread
of the tree as routed. It is above release 1.1's 4.4 ps and 14.2 ps (run
F6), the figures that release 2.0 aimed at, and below the 9.2 ps and
26.9 ps of releases 1.2 and 1.3 (run F7). The loaded view's clock targets
below are met with it.

``clk`` must reach every tile's pin with the same arrival, since the links
close edge to edge. ``pclk`` is asynchronous to ``clk``, runs at 100 MHz,
and reaches its 82 sinks, the four ``pclk`` spare flip-flops among them, in
93.1 to 95.4 ps (slow corner, own clock report, run F9).

Seam timing
===========

A link signal leaves one tile's output register and is captured by the
neighbour's input register, with no common clock path below the two tiles'
clock pins. Each side is budgeted at 550 ps of the 1,000 ps cycle, so the
two budgets overlap by 100 ps plus the 30 ps setup uncertainty that each
side already deducts. The seam's setup margin is the sum of the two sides'
worst setup slack (slow corner) plus those 130 ps, less any offset by
which the receiving tile's clock arrives early. Its hold allowance is the
sum of the two sides' worst hold slack (fast corner), less the offset by
which the receiving clock arrives late. The minimum delays at the mesh
ports are 0 ps on both sides. On the bare tile (``make seam_report``,
run F9):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - link, data or credit
     - setup slack sum
     - tolerated early offset
     - hold allowance
     - 5% of both insertions + 8 ps
   * - north to south, data
     - 112.2 ps
     - 242.2 ps
     - 50.2 ps
     - 23.8 ps
   * - south to north, data
     - 109.5 ps
     - 239.5 ps
     - 76.3 ps
     - 23.6 ps
   * - west to east, data
     - 126.6 ps
     - 256.6 ps
     - 57.4 ps
     - 23.6 ps
   * - east to west, data
     - 138.3 ps
     - 268.3 ps
     - 61.3 ps
     - 24.0 ps
   * - credits, every direction
     - 131.7 ps or more
     - 261.7 ps or more
     - 85.3 ps or more
     - 23.6 ps or less

The last column is the offset that 5% on-chip variation of each tile's own
insertion delay at the fast corner gives, plus the 8 ps hold uncertainty.
The array's wires over both tiles use up part of the allowance, so the
figures that the array may rely on are those of the loaded view below.
``make seam_report`` prints the bare figures.

Array wires over the tile
=========================

The tile is closed with the array's global wiring on its reserved tracks,
as the specification's section Array wiring over the tile describes: one
minimum-width wire on every reserved M6 and M7 track across the die, driven
with a transition no slower than the tile's own maximum transition, and no
timing window known to the tile. Each coupling between a tile net and an
array wire is counted twice where the wire may switch against it, none
where it may switch with it, and once where it is quiet.
``make array_wire_report`` builds that loaded view from the routed design
and times it. The figures of release 2.0 (run F9) against the bare tile:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - bare
     - loaded
     - target
   * - ``clk`` insertion, slow, couplings twice
     - 314.4 ps
     - 319.2 ps
     - 350 ps at most
   * - ``clk`` skew, couplings twice
     - n/a
     - 52.6 ps
     - 80 ps at most
   * - ``clk`` skew, latest twice to earliest none
     - n/a
     - 59.3 ps
     - 80 ps at most
   * - ``clk`` spread, twice less none, median and largest
     - n/a
     - 5.5 ps, 16.5 ps
     - 4.4 ps, 14.2 ps at most (missed, listed)
   * - setup, slow, ``func``, switching
     - +22.0 ps
     - +10.9 ps
     - 0 at least
   * - setup, slow, ``shift``, switching
     - n/a
     - +4,019.7 ps
     - 0 at least
   * - hold, fast, ``func`` and ``shift``, hold case
     - +3.6 ps
     - +3.0 ps
     - 0 at least
   * - seam hold margin at the closest link, hold case
     - n/a
     - +22.4 ps
     - 0 at least

The bare column here comes from the same extraction settings as the loaded
view, which keep every coupling. The spread is the late arrival at each of
the 12,617 clock pins with the couplings counted twice less that with none.
It stays above release 1.1's figures, although no upper clock wire moves
after the shields are laid (specification, section Array wiring over the
tile), and the clock targets above are met with it. Release 1.1
(run F6) missed setup in the switching case by 3.4 ps on two paths to east
mesh outputs, and on release 1.0 the same view gave -218.0 ps of switching
setup and -36.9 ps of hold in the hold case (run L1). The worst switching
path of run F9 runs from the register file's ``route_port`` register to
the count of wormhole credits that the north input still owes
(``u_router.g_input[0].u_input.worm_owed[3]``). Across the seam, with both
tiles loaded, the hold allowance in the hold case is:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - link, data or credit
     - hold allowance, hold case
     - 5% of both insertions + 8 ps
     - margin
   * - north to south, data
     - 47.3 ps
     - 24.9 ps
     - 22.4 ps
   * - south to north, data
     - 62.2 ps
     - 24.7 ps
     - 37.5 ps
   * - west to east, data
     - 50.9 ps
     - 24.6 ps
     - 26.3 ps
   * - east to west, data
     - 55.7 ps
     - 25.2 ps
     - 30.6 ps
   * - credits, every direction
     - 84.7 ps or more
     - 24.6 ps or less
     - 60.3 ps or more

The array can therefore rely on 22.4 ps of clock offset between
neighbours for hold beyond the tiles' own variation, and must keep its own
clock offsets within that. For the tile's figures to hold, the array must

* keep the edges of its wires no faster than the tile's own, since the
  counts of twice and none bound the delay only then, and check the noise
  that its wires put on quiet tile nets itself, which the tile does not
  analyse,
* keep the clock offset between neighbours within the 22.4 ps above.

Earlier releases offered less: 16.6 ps in releases 1.2 and 1.3 (runs F7
and R6) and 15.2 ps in release 1.1 (run F6), each for its own commit.

Timing models
=============

The timing models are written from the bare tile, with the flow's own
extraction and the reserved tracks empty, one for each mode and corner,
each in a session of its own. They hold no port budget. Their checks and
delays count from the clock pins, with the clock tree inside, and include
the derates of the constraints (5% on cells and wires, 10% on the SRAM),
but no clock uncertainty and no input driver. The models leave out the
clk and pclk crossing exceptions, which only makes them stricter. The
``shift`` models take ``clk`` at 100 MHz and time ``scan_en`` as an
input, with the scan paths that ``func`` holds constant. The clock latency
inside them, from the clock pin to the register clock pins, is the same in
both modes (the manifest of ``make handoff``, run F9):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - ``clk``
     - ``pclk``
   * - slow
     - 206.7 to 295.5 ps, mean 241.3 ps
     - 62.5 to 77.4 ps, mean 70.4 ps
   * - fast
     - 126.1 to 176.1 ps, mean 147.9 ps
     - 38.7 to 48.7 ps, mean 43.1 ps

An array that derates the tile again counts the on-chip variation twice.

Resets
======

* ``rst_n`` resets the whole ``clk`` side of a tile: the register file
  (the router is disabled and every route, descriptor and record is gone),
  every queue and buffer and the credit counters. Memory contents survive,
  and APB accesses are refused while it lasts.
* ``rst_n`` must be driven to all sixteen tiles from one source, and a tile
  must never be reset alone. A tile reset while its neighbours run leaves
  the credit counts of its links wrong (specification, section Reset).
  Each tile synchronizes ``rst_n``, so neighbours leave reset up to a cycle
  apart.
* ``presetn`` resets only the APB side of the bridge. Processor, mesh and
  DMA traffic continues, and the register file keeps its contents. It is
  expected to reset the APB master as well.
* Both clocks must run while either reset is asserted, and each reset must
  be held for at least four ``pclk`` cycles. ``pclk`` may stop between APB
  accesses.
* Memory contents survive both resets but not scan. Apply both resets after
  scan and before functional use.

Unused links and ports
======================

At the mesh boundary a link has no neighbour. Tie ``mesh_X_in_valid`` and
``mesh_X_out_credit`` low, and ``mesh_X_in_data`` and ``mesh_X_in_side``
low as well to avoid floating inputs. Leave ``mesh_X_out_*`` and
``mesh_X_in_credit`` open. With its credit input low, the output never
sends, and the register file refuses any persistent route towards it once
NODE holds the tile's coordinates. An unused processor port has
``proc_X_req_valid`` tied low and its other inputs tied low.

Metal changes
=============

The tile carries spare cells in the base layers, so that a logic change
found after the base masks are cut can be made in metal alone. The
specification (section Spare cells) gives their content, placement and
reach. The hand-off view ``spares.tsv`` lists every spare with its cell,
group, lower-left corner in tile coordinates and the net on each input.

Where the groups stand
----------------------

There are 53 groups, each 2.322 um wide and four rows (1.08 um) tall. 33
stand on a staggered 20 um grid over the standard-cell area, 12 at
mid-height beside the long macro sides that face logic (one in each pair
channel), and 8 beyond the macros' ends. Each group holds eighteen cells:
two INVx2 and one INVx4, two BUFx2 and one BUFx4, two NAND2x1, two
NOR2x1, one AOI21x1, one OAI21x1, one XOR2x1, one AO22x1 (with an inverter
on one select, the group's two-input multiplexer), two SDFHx1 scan
flip-flops on ``clk``, a TIEHIx1 and a TIELOx1. The two groups nearest the
APB bridge hold two more SDFHx1 on ``pclk`` (labels ``sdff_p0`` and
``sdff_p1``) in a fifth row, which makes them 2.754 um wide and 1.35 um
tall. That gives 958 cells, all RVT.

On the routed design of release 2.0 (spare report, run F9) every
standard-cell site is within 22.92 um of a spare of each type along a path
round the macros, the INVx4 the farthest. The ``pclk`` flip-flops stand in
groups ``spare_g02`` and ``spare_g05``, beside the bridge. 75 of the 78
``pclk`` registers are within 25 um of one of them, at a median of
6.59 um. The farthest, bit 4 of the bridge's address holding register
``u_apb_bridge.hold_addr``, is 36.05 um away.

Taking a spare into use
-----------------------

Every spare is placed LOCKED and marked dont_touch, so that the tile's own
repair never used it. An ECO that takes a spare into use must

1. clear the spare's dont_touch (and that of the tie nets that it edits),
2. disconnect the inputs that the change drives from the group's
   ``spare_gNN_tiehi`` or ``spare_gNN_tielo`` net, leaving the tie cell in
   place for the inputs that stay tied,
3. connect the spare's inputs and output to the changed nets, and route
   them on the metal layers only, leaving every cell in its place.

The ECO keeps its own sign-off configuration with the base layers frozen,
and times the changed nets with the array's wires as in section Array
wires over the tile.

A spare flip-flop taken into use is already on a scan chain of its own
clock (a ``clk`` chain, or chain 7 for the ``pclk`` ones), with its clock
on an ungated leaf of that clock's tree and its scan enable on
``scan_en``, so it shifts without new scan wiring and the chain lengths do
not change. A ``clk`` spare flip-flop can therefore take the place of a
``clk`` register only, and a ``pclk`` one that of a ``pclk`` register
only. It has only an inverted output (QN) and no reset, so a register that
needs a reset value needs it from logic on its data input, and a true
output needs one of the group's inverters. Its QN already drives the next
scan input of its chain, so a functional load is added to that net, not
put in its place.

What the base layers fix
------------------------

The base layers fix the cells and their places, the taps and the power
rails, so an ECO can change only the connections between cells. The
spares cannot serve a change that needs

* a new clock gate,
* more ``pclk`` registers than the four ``pclk`` spare flip-flops, or a
  register on any other clock,
* a flip-flop with an asynchronous reset, or a new port,
* more cells of one kind than the nearest groups hold, or a stronger drive
  than the x4 inverter and buffer,
* a path faster than the spares' place allows.

No group holds a clock gate. A gate taken into use would cut a branch of
the clock tree and move the arrival of every sink behind it, and a metal
change keeps the clock tree frozen as it was signed off. The spare
flip-flops' clock arrival is fixed by the same tree, which balanced them
with the design's own sinks.

Metal changes
-------------

The metal-change flow starts from the level's routed database by
default (``ECO_START``), applies the patches listed in ``ECO_PATCHES`` to a
copy of the RTL, bench and model, and keeps off the nets listed in
``ECO_UNTAPPED``, which is empty unless it is given with the start, since
net names belong to one routed database. ``make signoff`` runs the flow
once with no patch on the routed layout: no cell or net changes, and every
GDS layer equals the level's per-layer digest committed as
``doc/gds_layers_dmr_node.tsv`` (and ``_1100``, ``_compact`` for the
other two levels) with the commit whose layout it describes. A change on these
base layers therefore starts from a flow that has run on them, and its
rebuilt start can be compared with the released layers. Its patched
layout is held to the layers of metal and vias from M1 to M5.

Release 1.3 made its change in metal on 21 spares of release 1.2's base
layers. Release 2.0 carries that change in its RTL and rebuilds every
layer, and so does release 2.3 with its own change, so every spare is
free.

Supply
======

The supply pins are on M9, with M8 and M9 straps at a pitch of 5.12 um or
less that line up across tiles. Fed at every M9 strap, the tile's own
static drop is 0.89% of the supply on VDD and 0.87% on VSS (sign-off's
estimate, with 3 mW for each SRAM, run F9), so the array's grid from its
bumps to the tiles' M9 straps has about 1.1% of the 2% limit left.

Bring-up
========

After reset every router is disabled and returns no credits. Software
writes NODE first, then the persistent routes, then sets CTRL.ENABLE, on
every tile. NODE is refused once a route is enabled, and ENABLE cannot be
cleared except by ``rst_n``. Enable a tile only once its neighbours have
left reset, which holds because all tiles share ``rst_n``.

Speed grades
============

The 1.1 GHz grade ``dmr_node_1100`` is the same design closed at a ``clk``
period of 909 ps (specification, section Speed grades). Its abstract and
pin order equal the 1.0 GHz grade's in outline, pins, pin order and
blockages (own check ``abstract_compare``), so either grade drops into the
same place. Its views are built by ``make GRADE=1100 handoff`` into
``build/dmr_node_1100/handoff/``, and its spare list is
``doc/spares_1100.tsv``, since its cells and net names are its own. An
array runs every tile at one grade, so a link joins two tiles of the same
grade. Figures of the grade are those of run F10, whose layout is that of
trial T9b.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``dmr_node`` (run F9)
     - ``dmr_node_1100`` (run F10)
   * - ``clk`` period in ``func``
     - 1000 ps
     - 909 ps
   * - ``mesh_*`` budget, in and out
     - 550 ps
     - 500 ps
   * - ``proc_*`` budget, in and out
     - 400 ps
     - 400 ps
   * - mean ``clk`` arrival at the registers, sign-off, SS
     - 250.35 ps
     - 234.97 ps
   * - seam overlap of the mesh budgets
     - 130 ps
     - 121 ps
   * - smallest seam hold margin, bare tile
     - 26.4 ps (north to south)
     - 19.5 ps (west to east)
   * - smallest seam setup sum, bare tile
     - 109.5 ps (south to north)
     - 64.5 ps (south to north)
   * - seam hold margin in the loaded view's hold case
     - 22.4 ps
     - 12.1 ps
   * - timing model ``clk`` latency, slow
     - 206.7 to 295.5 ps, mean 241.3 ps
     - 196.7 to 280.9 ps, mean 225.8 ps
   * - timing model ``clk`` latency, fast
     - 126.1 to 176.1 ps, mean 147.9 ps
     - 118.2 to 166.5 ps, mean 136.9 ps
   * - timing model ``pclk`` latency, slow
     - 62.5 to 77.4 ps, mean 70.4 ps
     - 84.7 to 107.2 ps, mean 95.9 ps
   * - timing model ``pclk`` latency, fast
     - 38.7 to 48.7 ps, mean 43.1 ps
     - 51.8 to 67.0 ps, mean 58.1 ps
   * - power on the workload, TT
     - 64.08 mW at 1.0 ns
     - 69.52 mW at 910 ps
   * - energy of the workload
     - 261.3 nJ (run R7)
     - 268.75 nJ
   * - threshold voltage, share of cells
     - SLVT 5.2%, LVT 6.4%, RVT 88.4%
     - SLVT 8.2%, LVT 5.4%, RVT 86.4%

Insertion delay at the port registers of the grade, in ps, measured as in
section Clocks (``make GRADE=1100 clock_structure``, trial T9b):

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - edge
     - mesh output, slow
     - mesh output, fast
     - mesh input, slow
     - mesh input, fast
     - processor port, slow
     - processor port, fast
   * - north
     - 232.6 to 248.5
     - 137.5 to 147.9
     - 190.7 to 248.5
     - 115.7 to 147.9
     - 232.0 to 248.6
     - 138.5 to 150.3
   * - east
     - 227.9 to 241.6
     - 133.8 to 142.4
     - 189.0 to 239.9
     - 112.9 to 144.6
     - 226.9 to 243.1
     - 134.1 to 143.7
   * - south
     - 229.2 to 245.1
     - 134.8 to 148.7
     - 195.2 to 245.6
     - 116.7 to 150.5
     - 233.9 to 243.1
     - 138.9 to 146.2
   * - west
     - 234.8 to 245.0
     - 136.7 to 148.5
     - 194.4 to 248.7
     - 119.5 to 152.2
     - 228.8 to 248.5
     - 139.0 to 149.1

The grade's tree reaches its port registers about 12 ps earlier than the
1.0 GHz grade's, so the two grades must not be mixed in one array: the
insertion limits are met by both, but a seam between them was not timed.


Compact derivative
==================

Level ``dmr_node_compact`` is the same design in a smaller square
(specification, section Compact derivative). Its tile pitch is its die
side, 157.44 um in the settings as they stand, against 166.40 um for
``dmr_node``, so its abstract differs from 2.0's in outline and in every
pin position, and it abuts only tiles of its own kind: an array is built
of one kind throughout, and a seam between a compact tile and a
``dmr_node`` tile was not timed. Its pins keep 2.0's edges, layers, order
along each edge, the mirrored mesh spans of opposite edges and the
reserved tracks that reach the array pins; the spans move with the middle
of each edge. The pins of the north and south edges run from 14.84 um to
143.00 um and those of the east and west edges from 27.37 um to
129.42 um (pin centres); the clock, reset, APB and scan pins stand
mid-south from 66.1 um to 91.9 um. ``doc/pin_order_compact.tsv`` and
``doc/spares_compact.tsv`` hold its pin order and the spare list of its
layout at this commit (run F12), generated by
``make DERIVATIVE=compact handoff``, which builds its views into
``build/dmr_node_compact/handoff/`` and runs the abstract check on its own
LEF (pass: 1,276 pins, 674 reached from the array); no comparison with
2.0's abstract is made.

The figures below are those of trial T10s (run T10), a layout built
before release 2.3's RTL change with the same settings; the run record of
F12 gives those of the layout at this commit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``dmr_node`` (run F9)
     - ``dmr_node_compact`` (trial T10s)
   * - tile pitch
     - 166.40 um
     - 157.44 um
   * - smallest seam hold margin, bare tile
     - 26.4 ps (north to south)
     - 33.4 ps (east to west)
   * - smallest seam setup sum, bare tile
     - 109.5 ps (south to north)
     - 122.3 ps (south to north)
   * - seam hold margin in the loaded view's hold case
     - 22.4 ps
     - 25.4 ps
   * - timing model ``clk`` latency, slow
     - 206.7 to 295.5 ps, mean 241.3 ps
     - 188.0 to 282.0 ps, mean 224.6 ps
   * - timing model ``clk`` latency, fast
     - 126.1 to 176.1 ps, mean 147.9 ps
     - 115.9 to 170.2 ps, mean 135.9 ps
   * - timing model ``pclk`` latency, slow
     - 62.5 to 77.4 ps, mean 70.4 ps
     - 72.9 to 92.3 ps, mean 83.7 ps
   * - timing model ``pclk`` latency, fast
     - 38.7 to 48.7 ps, mean 43.1 ps
     - 44.9 to 57.5 ps, mean 50.9 ps
   * - power on the workload, TT
     - 64.08 mW at 1.0 ns
     - 63.76 mW at 1.0 ns
   * - threshold voltage, share of cells
     - SLVT 5.2%, LVT 6.4%, RVT 88.4%
     - SLVT 2.2%, LVT 38.4%, RVT 59.5%

Insertion delay at the port registers, in ps, measured as in section
Clocks (``make DERIVATIVE=compact clock_structure`` on trial T10s):

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - edge
     - mesh output, slow
     - mesh output, fast
     - mesh input, slow
     - mesh input, fast
     - processor port, slow
     - processor port, fast
   * - north
     - 229.2 to 245.2
     - 136.5 to 150.4
     - 193.9 to 248.2
     - 117.9 to 152.9
     - 229.8 to 249.5
     - 136.2 to 154.3
   * - east
     - 228.4 to 236.6
     - 136.5 to 144.0
     - 195.2 to 242.4
     - 118.9 to 148.5
     - 227.9 to 239.3
     - 136.5 to 144.3
   * - south
     - 227.6 to 239.1
     - 134.2 to 144.2
     - 189.5 to 246.2
     - 114.7 to 147.2
     - 226.8 to 234.5
     - 133.1 to 140.5
   * - west
     - 228.8 to 244.8
     - 135.7 to 149.4
     - 181.6 to 242.9
     - 112.8 to 147.9
     - 226.4 to 239.5
     - 134.6 to 141.8

Each processor port column spans the port's launch and capture registers.
