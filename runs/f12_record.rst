Run F12: release 2.3 candidate, recorded
========================================

A clean clone of commit 2aabcf3 beside the project's folder was built with
``make signoff SIGNOFF_FLAGS=--record`` at the flow's pinned 12 threads
(137 minutes, sign-off 1.6d). The command built the three layouts side by
side from synthesis (about 50 minutes), then for each level its hand-off
views, the sign-off with the record, every own check, and the ECO flow
with no patch and its two checks. No step failed. The record was
committed as ``runs/signoff.csv`` in commit 99806d0: every row of
``dmr_node`` and ``dmr_node_1100`` takes the new layouts' figures, and the
rows of ``dmr_node_compact`` are new.

The layouts' GDS and DEF are byte for byte those that the fourth round
made on run F11's layouts in the working build (SHA-256 of ``final.gds``
and ``final.def``: ``dmr_node`` ``695163fd...`` and ``fa0fee80...``,
``dmr_node_1100`` ``b823ffdf...`` and ``590a5d7b...``,
``dmr_node_compact`` ``6e7a86a1...`` and ``56728390...``), so the digests
and spare lists committed in 2aabcf3 matched them. Every figure below was
read in this run's own results.

Verdicts
--------

::

    SIGNOFF PASS dmr_node: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dmr_node_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dmr_node_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lines of ``dmr_node``'s report::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  electrical   13 of 13 items passed, 212 s
    PASS  slack        42 of 42 items passed, 215 s
    PASS  gatesim      24 of 24 items passed, 538 s
    PASS  power        4 of 4 items passed, 583 s
    PASS  ir           2 of 2 items passed, 662 s
    PASS  clocks       16 of 16 items passed, 986 s

The grade's goal ``workload_energy_nj`` read 268.91 against at most 269.1,
its workload run at 0.91 ns against the mode's 0.909 ns.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - level
     - check
     - slack
     - path
   * - ``dmr_node``
     - setup, ``func``, SS
     - +34.5 ps
     - ``mesh_w_in_data[38]`` to ``head_data[38]`` of the west input's
       persistent buffer
   * -
     - hold, ``func``, FF
     - +4.5 ps
     - an entry of the local input's wormhole buffer to a scan input of
       bank 2's read gate
   * -
     - hold, ``shift``, FF
     - +4.1 ps
     - ``scan_en`` to a scan enable of the local input's wormhole buffer
   * -
     - setup, loaded view, switching
     - +13.4 ps
     - ``latched_onehot[3]`` of the south input to ``out_data[19]`` of the
       east output
   * -
     - hold, loaded view, hold case
     - +2.8 ps
     - ``mesh_n_in_data[36]`` into entry 8 of the north input's wormhole
       buffer
   * - ``dmr_node_1100``
     - setup, ``func``, SS
     - +31.6 ps
     - ``mesh_s_in_side[2]`` to ``write_route[1]`` of the south input
   * -
     - hold, both modes, FF
     - +5.0 ps
     - a slot of the DMA transmit queue to a scan input of the south
       output's ``out_data[58]``
   * -
     - setup, loaded view, switching
     - +4.9 ps
     - the register file's ``route_port[0]`` to ``out_data[46]`` of the
       south output
   * -
     - hold, loaded view, hold case
     - +3.1 ps
     - between two entries of the north input's wormhole buffer (scan
       input)
   * - ``dmr_node_compact``
     - setup, ``func``, SS
     - +34.9 ps
     - ``mesh_n_in_data[3]`` to ``head_data[74]`` of the north input's
       wormhole buffer
   * -
     - hold, both modes, FF
     - +4.9 ps
     - between two entries of the north input's wormhole buffer (scan
       input)
   * -
     - setup, loaded view, switching
     - +10.4 ps
     - the south input's persistent ``head_valid`` to ``pers_owed[2]`` of
       the east input

Repair rounds after the shields
-------------------------------

Hold buffers added in each stage and the worst movement of the ends near
the margin since the stage before (``repair_report``):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - stage
     - ``dmr_node``
     - ``dmr_node_1100``
     - ``dmr_node_compact``
   * - routed repair
     - 172
     - 226
     - 135
   * - array repair
     - 4, 4.8 ps
     - 22, 9.3 ps
     - 10, 7.9 ps
   * - hold round 1
     - 182, 3.5 ps
     - 420, 5.2 ps
     - 241, 5.7 ps
   * - hold round 2
     - 82, 13.4 ps
     - 16, 15.0 ps
     - 96, 12.6 ps
   * - hold round 3
     - 12, 9.4 ps
     - 2, 9.9 ps
     - 10, 7.8 ps
   * - hold round 4
     - 1, 5.8 ps
     - 0, 5.6 ps
     - 0, 6.2 ps
   * - hold buffers in the routed design
     - 665
     - 914
     - 802

The median movement per round is 0.0 ps to 1.4 ps.

Own checks
----------

Every own check passed on every level; the loaded view's clock spread is
listed as pending (``array_wire_clock_spread``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``dmr_node``
     - ``dmr_node_1100``
     - ``dmr_node_compact``
   * - clk insertion, skew (own report)
     - 310.0 ps, 40.1 ps
     - 320.9 ps, 66.5 ps
     - 315.6 ps, 51.0 ps
   * - clock nets above the leaf level, changed after the shields
     - 88, none
     - 90, none
     - 118, none
   * - clock wire on M6 and M7
     - 98.0%
     - 98.0%
     - 98.0%
   * - SLVT share
     - 1.8%
     - 6.8%
     - 1.6%
   * - instances at detailed placement, utilization
     - 35,240, 47.7%
     - 35,326, 47.7%
     - 34,970, 53.3%
   * - seam, bare tile, worst link
     - 27.1 ps to spare
     - 29.7 ps to spare
     - 24.4 ps to spare
   * - loaded view: switching setup, hold bare, hold case
     - +13.4, +4.1, +2.8 ps
     - +4.9, +4.3, +3.1 ps
     - +10.4, +4.8, +3.1 ps
   * - loaded view: insertion and skew twice, latest twice to earliest none
     - 322.5, 40.6, 45.0 ps
     - 341.7, 70.3, 75.9 ps
     - 328.5, 51.4, 57.0 ps
   * - loaded view: seam hold margin
     - 23.3 ps
     - 21.9 ps
     - 22.9 ps
   * - loaded view: clock spread, median and largest
     - 4.3 ps, 17.2 ps
     - 6.3 ps, 22.7 ps
     - 4.7 ps, 17.8 ps
   * - spare reach, ``pclk`` flip-flop reach
     - 22.92 um, 29.30 um
     - 22.92 um, 31.43 um
     - 24.81 um, 27.16 um
   * - timing model clk latency, slow and fast, mean
     - 249.8 ps, 154.9 ps
     - 239.3 ps, 147.7 ps
     - 248.0 ps, 152.4 ps
   * - ECO with no patch
     - 117,929 components, 1,276 pins and 36,689 nets equal; 44 of 44
       layers equal
     - nothing changed; 44 of 44 layers equal
     - nothing changed; 44 of 44 layers equal

Against release 2.0
-------------------

Release 2.0's figures are those of run R7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0 (run R7)
     - ``dmr_node`` (this run)
   * - setup and hold at sign-off
     - +39.3 ps, +4.2 ps
     - +34.5 ps, +4.1 ps
   * - sign-off latency and skew
     - 250.35 ps, 34.49 ps
     - 258.06 ps, 26.79 ps
   * - hold buffers, cell area
     - 1,124, 7,359.66 um²
     - 665, 7,215.67 um²
   * - power, IR drop
     - 64.08 mW, 0.89%
     - 63.08 mW, 0.90%
   * - loaded view switching setup, hold case, seam
     - +10.9 ps, +3.0 ps, 22.4 ps
     - +13.4 ps, +2.8 ps, 23.3 ps
   * - clock spread, median and largest
     - 5.5 ps, 16.5 ps
     - 4.3 ps, 17.2 ps

The compact derivative's power, 63.45 mW, is within its bound of
64.08 mW (2.0's in run R7), and its die area 24,787 um² within
24,920 um².
