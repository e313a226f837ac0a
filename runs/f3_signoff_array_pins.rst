Run F3: sign-off with the array pins, the narrowed exceptions and the hand-off views
=====================================================================================

A clean clone of commit 6561983 was built and signed off with ``make signoff
SIGNOFF_FLAGS=--record PNR_THREADS=4``: synthesis, the thirteen layout stages
and the GDS merge, the hand-off views with the check of the abstract and the
pin order compare, the sign-off command, and the project's own checks, in
34 minutes. It is the first full run with the array pins across their
reserved tracks (run P3) and the crossing exceptions narrowed to their
registers (run X1). ``make seam_report exception_report clock_structure``
then ran on the same routed design.

Verdict
-------

::

    PASS  exceptions   3 of 3 items passed, 1756 s
    PASS  clocks       16 of 16 items passed
    PASS  slack        42 of 42 items passed, 331 s
    PASS  drc          3 of 3 items passed, 823 s
    N/A   faults       6 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmr_node: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: ``clk insertion 271.1 ps against 350 ps: met``,
``clk skew 53.8 ps against 80 ps: met``, ``layer report: PASS`` (clock
layers 97.9%, padding on 7,621 cells with no side short, 0 of 87,340 M6 and
M7 shapes on a reserved track), ``SLVT share: PASS, 1.7%``, ``scan shift:
PASS`` through all eight chains, ``unknown outputs (RTL): PASS`` and
``unknown outputs (netlist): PASS``, ``abstract check: pass`` and the pin
order equal to the committed one (674 of 674 array pins on a reserved track
of their own). E1 and E2 therefore hold on this one routed design.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +38.5 ps, ``mesh_e_in_data[52]`` to a persistent head register of
       input 1
     - +17.3 ps, ``mesh_n_in_data[8]`` to a persistent FIFO entry of input 0
   * - func, TT
     - +159.2 ps, ``mesh_s_in_data[0]`` to a wormhole head register
     - +10.9 ps, ``apb_pwdata[21]`` to ``hold_wdata_high[5]``
   * - func, FF
     - +216.6 ps, ``mesh_s_in_data[0]`` to a wormhole head register
     - +6.5 ps, ``apb_pwdata[21]`` to ``hold_wdata_high[5]``
   * - shift, SS
     - +4,266.4 ps, ``scan_en`` to a bridge clock gate
     - +17.3 ps, as in func
   * - shift, TT
     - +4,479.7 ps, as at SS
     - +10.9 ps, as in func
   * - shift, FF
     - +4,587.2 ps, as at SS
     - +6.5 ps, as in func

Figures against run F2
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - F2
     - F3
   * - setup slack, func SS
     - +33.1 ps
     - +38.5 ps
   * - hold slack, FF
     - +4.1 ps
     - +6.5 ps
   * - clock latency, skew, slew (sign-off)
     - 201.7, 18.3, 35.6 ps
     - 224.1, 26.5, 33.8 ps
   * - port skew (sign-off)
     - 9.7 ps
     - 17.7 ps
   * - insertion, skew (own clock report, late derate, SRAMs included)
     - 255.9, 46.0 ps
     - 271.1, 53.8 ps
   * - excepted endpoints of 66,455 timed
     - 26,838
     - 776
   * - exceptions check time
     - 2,421 s
     - 1,756 s
   * - placed instances without taps and fill (sign-off count)
     - 35,956
     - 37,158
   * - cell area without SRAMs, utilization
     - 7,203 um², 48.4%
     - 7,277 um², 48.7%
   * - static IR drop (estimate, 3 mW per SRAM)
     - 0.97%
     - 0.91% (6.4 mV)
   * - power on the workload (estimate)
     - 62.8 mW
     - 63.2 mW, 46.8 mW of it in the SRAMs
   * - SLVT share
     - 0.7%
     - 1.7%
   * - global route overflow (adjusted capacity)
     - 14 edges
     - 9 edges, each over by one track with free tracks beside it
   * - DRC beyond the stock markers, router violations
     - 0, 0
     - 0, 0

The clock tree came out with five levels on most paths instead of four,
because the placement changed with the pins. Its insertion grew by about
15 ps and stays 79 ps under the 350 ps target.

Seam and exceptions
-------------------

``make seam_report`` found the hold allowance of every link between 46.9 ps
(north to south, data) and 103.6 ps (credits), against 21.5 ps at most for
5% of both tiles' insertion delays at the fast corner plus the 8 ps hold
uncertainty, so the minimum output delay on the mesh outputs stays 0. The
setup slack sums per link lie between 107.1 ps and 148.2 ps, to which the
overlap of the two 550 ps budgets adds 130 ps. ``make exception_report``
gave 194 excepted endpoints in each mode and no clk register-to-register
path under an exception (see run X1).

Rings of wire
-------------

The route hook passed 16 rings of wire, all through the CLK pins of wide
clock gates, and found no other wiring fault. The gate's cell joins the M1
pieces of that pin with its own M2 strap, and on a net under a non-default
rule the router lands a via from an M1 piece onto the strap and jogs along
it, which closes a ring inside the pin's own metal. A test build of the layout before the
array pins, with the clock routing rule removed, left no rings but 30 ps
less setup slack (+35.3 ps against +66.0 ps), so the rule stays and the
hook passes only this case.

Not run
-------

The planted faults run only at a release, so this run did not try them. The
hand-off views were built and checked but not read back by any array-level
tool. Antennas are not applicable (the kit has no antenna rules).
