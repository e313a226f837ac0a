Run F10: release 2.1 candidate, recorded
========================================

A clean clone of commit 5687124 in a new folder was built with ``make
signoff SIGNOFF_FLAGS=--record`` at the flow's pinned 12 threads (73
minutes, sign-off 1.6d). The command built both grades' layouts side by
side from synthesis, then for each grade its hand-off views, the sign-off
with the record, every own check, and the ECO flow with no patch and its
two checks. No step failed. The record was committed as
``runs/signoff.csv`` in commit 6e10b72: the rows of ``dmr_node`` did not
change, and those of ``dmr_node_1100`` are new.

The 1.0 GHz layout's ``final.gds`` and ``final.def`` are byte for byte
those of release 2.0 (SHA-256 ``bdfcb84e...`` and ``cf418b62...``), and
the grade's those of trial T9b (``bbf18028...`` and ``3f73d788...``). Every
figure below was read in this run's own results.

Verdict
-------

Both grades passed every check that a recording run judges::

    SIGNOFF PASS dmr_node: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dmr_node_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lines of the grade's report::

    PASS  electrical   13 of 13 items passed, 125 s
    PASS  slack        42 of 42 items passed, 128 s
    PASS  power        4 of 4 items passed, 341 s
    PASS  ir           2 of 2 items passed, 401 s
    PASS  clocks       16 of 16 items passed, 702 s
    PASS  goals        6 of 6 items passed, 0 s

The power check ran the workload at 0.91 ns against the mode's 0.909 ns,
and the goal ``workload_energy_nj`` read 268.75 against at most 269.1.

Worst paths of the grade
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - slack
     - path
   * - setup, ``func``, SS
     - +26.3 ps
     - ``mesh_s_in_valid`` to the clock gate enable of entry 6 of the
       south input's wormhole buffer
   * - hold, ``func`` and ``shift``, FF
     - +4.2 ps
     - between two entries of the local input's wormhole buffer (scan
       input)
   * - setup, loaded view, switching
     - +8.1 ps
     - ``mesh_s_in_valid`` to the clock gate enable of entry 11 of the
       same buffer
   * - hold, loaded view, hold case
     - +0.8 ps
     - spare flip-flop ``spare_g30_sdff_1`` to a scan input of the west
       input's wormhole buffer

In trial T9a the worst setup path in the switching case ran from the
register file's ``route_port`` into an input unit's ``worm_owed`` (+11.3
ps), the class of path that the plan named first.

The grade against release 2.0
-----------------------------

Release 2.0's figures are those of run R7, equal to this run's 1.0 GHz
figures, since the layout is the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0 (run R7)
     - 1.1 GHz grade (run F10)
   * - period, setup at SS, hold at FF
     - 1000 ps, +39.3 ps, +4.2 ps
     - 909 ps, +26.3 ps, +4.2 ps
   * - power on the workload, TT
     - 64.08 mW
     - 69.52 mW
   * - leakage at TT
     - 1.073 mW
     - 1.089 mW
   * - energy of the workload
     - 261.31 nJ
     - 268.75 nJ (limit 269.1)
   * - cell area, spares included
     - 7,359.66 um²
     - 7,325.71 um²
   * - threshold voltage, share of cells
     - SLVT 5.2%, LVT 6.4%, RVT 88.4%
     - SLVT 8.2%, LVT 5.4%, RVT 86.4%
   * - hold buffers in the routed design
     - 1,124 (813 after the shields)
     - 687 (410 after the shields)
   * - instances at detailed placement, routed cells
     - 35,800, 37,709
     - 35,681, 37,347
   * - ``clk`` insertion and skew, own check
     - 306.8 ps, 52.0 ps
     - 292.1 ps, 48.6 ps
   * - mean ``clk`` arrival and skew, sign-off
     - 250.35 ps, 34.49 ps
     - 234.97 ps, 24.04 ps
   * - clock wire on M6 and M7 above the leaf level
     - 97.9% of 109 nets
     - 98.0% of 70 nets
   * - upper clock wires after the shields
     - 0 of 109 nets changed
     - 0 of 70 nets changed
   * - padding, reserved tracks
     - 7,813 cells none short, 0 of 87,173 shapes
     - 7,643 cells none short, 0 of 80,151 shapes
   * - IR drop
     - 0.89% (3.0 mW per SRAM)
     - 1.18% (3.3 mW per SRAM)
   * - seam: overlap, smallest hold margin, smallest setup sum
     - 130 ps, 26.4 ps, 109.5 ps
     - 121 ps, 19.5 ps, 64.5 ps
   * - loaded view: switching setup, hold case, seam
     - +10.9 ps, +3.0 ps, 22.4 ps
     - +8.1 ps, +0.8 ps, 12.1 ps
   * - loaded view: insertion, skew, latest twice to earliest none
     - 319.2 ps, 52.6 ps, 59.3 ps
     - 302.3 ps, 49.5 ps, 53.2 ps
   * - clock spread, median and largest (pending)
     - 5.5 ps, 16.5 ps
     - 4.3 ps, 18.8 ps
   * - spare reach, ``pclk`` flip-flop reach
     - 22.92 um, 36.05 um
     - 22.92 um, 28.73 um
   * - ECO with no patch
     - no change, 44 layers equal
     - no change, 44 layers equal
   * - coverage, mutants
     - 100%, 100%, 30 of 30, 19 of 20 (this run: 29 of 30)
     - 100%, 100%, 30 of 30, 19 of 20

The grade's tree has 70 nets above the leaf level against 109, and
reaches the port registers about 12 ps earlier. The 1.0 GHz run at
1.0 ns takes 4,078 cycles and the grade's power run at 910 ps 4,248, since
the APB side keeps its 10 ns clock.

In this run the 1.0 GHz mutants check caught 29 of 30, since the proof
that mutant 18 is equivalent did not finish within sign-off's time limit
here, as in some runs of release 2.0; the grade's run proved it.

Not run here: the planted faults, which sign-off plants only at a
release (run R8).
