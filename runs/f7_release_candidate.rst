Run F7: release 1.2 candidate, sign-off and the loaded view on one layout
===========================================================================

A clean clone of commit baf09b3 was built with
``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=4`` (41 minutes: the
flow to GDS, the hand-off views, the whole sign-off and every own check).
Commit baf09b3 changes only documents against 808a03e, and the routed DEF
is byte for byte that of run T6 (the spare picture made from it equals the
committed one). The record was committed as ``runs/signoff.csv`` in commit
bff1fd1.

Verdict
-------

::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  rtl          6 of 6 items passed, 334 s
    PASS  slack        42 of 42 items passed, 358 s
    PASS  lvs          7 of 7 items passed, 408 s
    PASS  routing      6 of 6 items passed, 547 s
    PASS  drc          3 of 3 items passed, 874 s
    PASS  ir           2 of 2 items passed, 1031 s
    PASS  exceptions   3 of 3 items passed, 1603 s
    PASS  clocks       16 of 16 items passed, 1604 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmr_node: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    clk insertion 308.7 ps against 350 ps: met
    clk skew 50.7 ps against 80 ps: met
    clock layers: 97.6% on M6 and M7 against 90%: met
    padding: 7603 cells with 6 or more signal pins, 0 sides short of 1 site
    reserved tracks: 75630 wire and via shapes on M6 and M7 checked, 0 on a reserved track
    SLVT share: PASS, 3.3% of 39670 cells (limit 28%), LVT 4.5%, RVT 92.2%
    scan shift: PASS, 8 chains of 1789/1789/1789/1790/1789/1789/1790/76 flops (polarity iiiniinn), 8 SRAMs held off, 3 s
    hold: every link covers its neighbours' clock offset, the worst with 31.8 ps to spare
    exception report: no clk to clk register path is excepted
    array wire geometry: PASS
    array wire timing: PASS (10 targets met)
    spare report: PASS

The check ``rebuilt`` found the committed spare list equal to the one
rebuilt from the routed design. The lock check had nothing to compare in
this clone's location; the release run R5 compares it. Every own check
passed: clock report, layer report, SLVT share, placement figures, scan
shift (through the spare flip-flops), unknown outputs on the RTL and the
netlist, seam report, exception report, both parts of the loaded view and
the spare report.

Sign-off's figures against release 1.1
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (sign-off unless named)
     - 1.1 (run F6)
     - 1.2 (run F7)
     - limit
   * - setup, SS, ``func``
     - +29.0 ps
     - +36.7 ps
     - 0
   * - hold, FF, ``func`` and ``shift``
     - +8.2 ps, +7.1 ps
     - +8.5 ps, +8.5 ps
     - 0
   * - ``clk`` latency and skew
     - 263.3 ps, 34.1 ps
     - 247.9 ps, 31.3 ps
     - n/a
   * - ``clk`` insertion and skew, own clock report (late derate, SRAMs)
     - 322.2 ps, 52.2 ps
     - 308.7 ps, 50.7 ps
     - 350 ps, 80 ps
   * - port skew, clock slew
     - 21.1 ps, 38.4 ps
     - 17.6 ps, 35.8 ps
     - 50 ps (``func``), 60 ps
   * - ``clk`` clock pins (own clock report: sinks)
     - 12,429
     - 12,535, of them 106 spare flip-flops
     - n/a
   * - placed cells, taps and fill aside
     - 37,015
     - 39,670, of them 848 spares
     - 70,000 planned
   * - cell area, utilization of the core
     - 7,258 um², 48.6%
     - 7,622 um², 50.0%
     - n/a
   * - spare cells
     - none
     - 848 in 53 groups, 104.3 um²
     - n/a
   * - clock wire on M6 and M7 above the leaf level
     - 98.1%
     - 97.6%
     - at least 90%
   * - SLVT share
     - 1.8%
     - 3.3%
     - at most 28%
   * - static drop, power
     - 0.89%, 63.6 mW
     - 0.91%, 64.6 mW
     - 2%, n/a
   * - wire length
     - 465,362 um
     - 471,389 um
     - n/a
   * - DRC and router violations, excepted endpoints
     - 0, 0, 776
     - 0, 0, 776
     - 0

Of the 2,655 more placed cells, 848 are spares and most of the rest are the
hold buffers of the new hold repair stage (run T6: 2,353). The spare flops
count among the clock pins, and their clock comes from ungated leaves.

Loaded view
-----------

``make array_wire_report`` on the same routed design, every case in its own
session:

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - figure
     - release 1.1 (run F6)
     - release 1.2 (run F7)
     - target
   * - coupling between block and stand-in wires
     - 6.75 pF
     - 6.44 pF
     - n/a
   * - ``clk`` insertion, couplings twice
     - 335.2 ps
     - 325.4 ps
     - 350 ps at most
   * - ``clk`` skew, couplings twice
     - 53.2 ps
     - 53.1 ps
     - 80 ps at most
   * - ``clk`` skew, latest twice to earliest none
     - 58.2 ps
     - 62.3 ps
     - 80 ps at most
   * - clock spread at SS, median and largest
     - 4.4 ps, 14.2 ps
     - 9.2 ps, 26.9 ps
     - n/a
   * - setup, SS, ``func``, switching
     - -3.4 ps
     - +2.4 ps
     - 0, met
   * - setup, SS, ``shift``, switching
     - +3,928.2 ps
     - +4,060.8 ps
     - 0
   * - hold, FF, ``func`` and ``shift``, bare
     - +8.1 ps
     - +6.1 ps
     - 0
   * - hold, FF, ``func`` and ``shift``, hold case
     - +5.7 ps
     - +2.0 ps
     - 0
   * - seam hold margin, hold case, closest link
     - +15.2 ps
     - +16.6 ps
     - 0

The worst path of each case:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - case
     - slack
     - path
   * - SS ``func`` bare
     - +23.9 ps
     - ``mesh_n_in_data[21]`` to ``u_router.g_input[0].u_input.u_pers_fifo.head_data[21]``
   * - SS ``func`` quiet
     - +21.2 ps
     - the same path
   * - SS ``func`` switching
     - +2.4 ps
     - ``mesh_n_in_data[59]`` to ``u_router.g_input[0].u_input.u_pers_fifo.head_data[59]``
   * - SS ``shift`` quiet and switching
     - +4,066.1 ps, +4,060.8 ps
     - ``scan_en`` to the test enable of a clock gate of the DMA's receive buffer, and to the enable of bank 0
   * - FF ``func`` and ``shift`` bare
     - +6.1 ps
     - a shift path inside the persistent buffer of router input 2
       (``g_entry[0]...bits[3]`` to ``g_entry[2]...bits[38]``, pin SI)
   * - FF ``func`` and ``shift`` quiet
     - +5.9 ps
     - the same path
   * - FF ``func`` and ``shift`` hold case
     - +2.0 ps
     - a DMA receive buffer bit to the scan input of ``u_port_w.rsp_rdata[53]``

The two east mesh outputs that missed in 1.1 now have +126.6 ps
(``mesh_e_out_data[16]``) and +144.0 ps (``mesh_e_out_data[32]``) in the
switching case: the array repair sees their port delays as the loaded view
times them. The worst switching path is now an input path of the north
mesh port. Across the seam, the switching case tolerates the setup sums
plus 130 ps of the receiving clock arriving early, and the hold case
covers the neighbours' clock offset with 28.8 ps to spare at the closest
link (the project's seam report on the loaded parasitics).

The clock spread doubled
------------------------

The loaded view's clock spread (late arrival with the couplings counted
twice, less that with none) rose from a median of 4.4 ps to 9.2 ps, and
its largest from 14.2 ps to 26.9 ps; the spare flip-flops are not the
cause (median 10.2 ps on them, 9.2 ps on the other pins). A rebuild of
release 1.1's commit 1f01e8a on this machine and a comparison of the
stage databases show where it comes from:

* after detailed routing both releases have every free track beside an
  upper clock wire shielded (1.1: 5,829 um in 802 pieces, 418 pieces left
  out for want of a strap; 1.2: 6,096 um in 971 pieces, 409 left out);
* the routed repair, which does not hold the clock, reroutes the upper
  wires of 114 clock nets in 1.2 (79 in 1.1). In 1.1 the moved wires kept
  their shields, since the array repair's re-shielding found nothing to
  add; in 1.2 it added 960 pieces (4,685 um) and the hold repair 1,034
  more (4,821 um), and 799 pieces stay unshielded for want of a strap
  (1.1: 418). The shields of the first round stay in the layout beside
  tracks that the clock has left.

So more of the upper clock wire runs beside an array track without a
shield, and the clock's late arrival moves more with the array's wires.
Every clock target of the loaded view is still met, with 17.7 ps left on
the skew from latest-twice to earliest-none, but the hold case lost
3.7 ps against 1.1. Holding the clock in the routed repair as the later
repair stages do is the fix at the cause; it changes the base layers and
was not made in 1.2.

Planted fault of the spare report
---------------------------------

The spare report's fault (``spare_group_removed``: group 16 and its tie
nets removed from a copy of the routed database) was run on the same
layout in a copy of the project: ``make spare_check`` exited with 2 and
printed ``spare report: FAIL (groups, chains, reach)``, with
``spare_g16 is missing from the numbering``, the two chain entries of its
flip-flops missing from the database, and 36,664 sites over 25 um
(worst 41.28 um). Without the fault the same command passed. The release
run R5 ran it again as a planted fault of sign-off and saw it fail.
