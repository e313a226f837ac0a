C1: first run of the landing checks
===================================

The landing checks ran on a clean clone at commit 618ca1a, with an empty
home folder, in 9.3 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - design rules, bench and mutants
     - failed: mutants 24 of 30 caught (80%, at least 85% needed), control mutants passed
     - 159 s
   * - flow through detailed placement
     - passed
     - 51 s
   * - equivalence of the placed netlist with the RTL
     - passed
     - 15 s
   * - constraints and taps on the placed design
     - passed
     - 330 s
   * - floorplan and scan check
     - passed
     - 2 s

The surviving mutants sit mostly in the persistent FIFOs, whose entries
beyond the third are never reached by the bench, in the local output's
round robin, in the latched output reported to the register file, and in
the DMA engine's own check of a descriptor's length, which the register
file already refuses. Each gets a better test. The lock item reads N/A in a
clone without the locked files beside it, and CI has them.

After run F2 the same checks ran again on a clean clone with the locked
files beside it, now with coverage, and every step passed in about eight
minutes: design rules, bench, coverage (100% of lines and branches) and
mutants (29 of 30, 19 of 20) in 158 s, the flow in 46 s, the equivalence
proof in 17 s, the early sign-off in 274 s and the floorplan check in 3 s.
