Run F6: release 1.1 candidate, sign-off and the loaded view on one layout
===========================================================================

A clean clone of commit 1ee9b8b was built with
``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=4`` (43 minutes, with
other work on the machine). It adds the padding fix of run F5 to F5's
flow. The routed DEF is byte for byte that of the trial build that
measured the fix. The record was committed as ``runs/signoff.csv`` in
commit 1f01e8a.

Verdict
-------

::

    PASS  slack        42 of 42 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 380 s
    PASS  routing      6 of 6 items passed, 769 s
    PASS  drc          3 of 3 items passed, 848 s
    PASS  ir           2 of 2 items passed, 1061 s
    PASS  exceptions   3 of 3 items passed, 1997 s
    PASS  clocks       16 of 16 items passed, 1999 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmr_node: 29 passed; not applicable: frozen, antenna, levels, faults, record
    clock layers: 98.1% on M6 and M7 against 90%: met
    padding: 7629 cells with 6 or more signal pins, 0 sides short of 1 site
    reserved tracks: 71231 wire and via shapes on M6 and M7 checked, 0 on a reserved track
    clk insertion 322.2 ps against 350 ps: met
    clk skew 52.2 ps against 80 ps: met
    SLVT share: PASS, 1.8% of 37015 cells (limit 28%), LVT 6.3%, RVT 91.9%
    array wire geometry: PASS
    array wire timing: PASS (9 targets met, 1 missed and listed as pending)

Every own check passed. Sign-off's figures: setup +29.0 ps (``func``, SS),
hold +8.2 ps (``func``, FF) and +7.1 ps (``shift``, FF), ``clk`` latency
263.3 ps and skew 34.1 ps, port skew 21.1 ps, clock slew 38.4 ps, 37,015
placed cells (7,258 um2 of cells, 48.6% of the core), static drop 0.89%,
776 excepted endpoints, no router or DRC violation.

Against release 1.0 (run F3), sign-off's setup slack fell from +38.5 ps to
+29.0 ps and hold rose from +6.5 ps to +7.1 ps. The project's clock report
rose from 271.1 ps to 322.2 ps of insertion, with the skew at 52.2 ps, from
the shields' ground capacitance. The placed cells fell from 37,158 to
37,015.

Loaded view
-----------

``make array_wire_report`` on the same routed design, every case in its own
session:

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - figure
     - release 1.0 (run L1)
     - release 1.1
     - target
   * - coupling between block and stand-in wires
     - 10.78 pF
     - 6.75 pF
     - n/a
   * - ``clk`` insertion, couplings twice
     - 335.2 ps
     - 335.2 ps
     - 350 ps at most
   * - ``clk`` skew, couplings twice
     - 49.3 ps
     - 53.2 ps
     - 80 ps at most
   * - ``clk`` skew, latest twice to earliest none
     - n/a
     - 58.2 ps
     - 80 ps at most
   * - clock spread at SS, median and largest
     - 77.0 ps, 95.2 ps
     - 4.4 ps, 14.2 ps
     - n/a
   * - setup, SS, ``func``, switching
     - -218.0 ps
     - -3.4 ps
     - 0, missed, listed
   * - setup, SS, ``shift``, switching
     - +4,079.9 ps
     - +3,928.2 ps
     - 0
   * - hold, FF, ``func`` and ``shift``, bare
     - +6.5 ps
     - +8.1 ps
     - 0
   * - hold, FF, ``func`` and ``shift``, hold case
     - -36.9 ps
     - +5.7 ps
     - 0
   * - seam hold margin, hold case, closest link
     - -19.9 ps
     - +15.2 ps
     - 0

The worst path of each case:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - case
     - slack
     - path
   * - SS ``func`` bare
     - +20.7 ps
     - ``mesh_w_in_data[6]`` to ``u_router.g_input[3].u_input.u_pers_fifo.head_data[6]``
   * - SS ``func`` quiet
     - +19.7 ps
     - the same path
   * - SS ``func`` switching
     - -3.4 ps
     - ``u_router.g_output[1].u_output.out_data[16]`` to ``mesh_e_out_data[16]``
   * - SS ``shift`` quiet and switching
     - +3,942.6 ps, +3,928.2 ps
     - ``scan_en`` to the enable of a read-data clock gate of bank 7
   * - FF ``func`` and ``shift`` bare
     - +8.1 ps
     - ``u_router.g_output[3].u_output.out_data[62]`` to a wormhole buffer bit of input 2
   * - FF ``func`` and ``shift`` quiet
     - +8.3 ps
     - ``u_apb_bridge.held_error`` to ``u_apb_bridge.held_rdata_high[0]``
   * - FF ``func`` and ``shift`` hold case
     - +5.7 ps
     - ``mesh_e_in_data[13]`` to a wormhole buffer bit of input 1

Two endpoints stay below zero in the switching case, ``mesh_e_out_data[16]``
(-3.4 ps) and ``mesh_e_out_data[32]`` (-0.4 ps). Each is an east mesh
output whose path from its output register goes through a small inverter
and the port buffer on nets of under 60 um, and each gives back about 35 ps
of reconvergence credit against its reference pin, which the array repair
does not see. Across the seam in the same case the setup sums are +14.2 ps
or more. The bare figures of the loaded view come from its own extraction
settings, which keep every coupling; the flow's extraction gives
322.2 ps of insertion where they give 331.0 ps.

Checks seen to fail
-------------------

The scaling step refused the flow's own parasitics, which hold no stand-in
net, and a loaded view whose couplings to the stand-in wires had been
removed (``loaded parasitics: FAIL (no coupling between the block and the
stand-in wires kept on M6 and M7)``). The rule check of the loaded view
failed on a copy of the routed design with a 0.064 um wide M6 wire one
track from a reserved track, which touches no stand-in wire:

::

    loaded view rule check: 6503 violations, 6500 of a stand-in wire with its own reserved-track blockage, 2 of the block alone, 1 of a stand-in wire against the block
      Metal Spacing: net:array_track_m6_40 net:_00001_ at (40.0000, 10.2720) - (42.0000, 10.2880) on M6
    array wire geometry: FAIL (1 rule violations between a stand-in wire and the block)

The planted faults of the two parts (a wire on a reserved track, every clock
buffer made a hold buffer) failed their parts when tried on the same layout
before this run. The release run R3 plants them.

Not run
-------

The release bars and the planted faults (record runs take neither). The
loaded view models no faster array edge than the tile's own and no noise on
quiet nets. The TT corner was not timed in the loaded view.
