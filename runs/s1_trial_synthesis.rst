S1: trial synthesis and the FIFO depth
======================================

The whole node was synthesized at 1.0 ns at the slow corner, with every
flip-flop LVT and all three threshold voltages open to the logic, at the
three wormhole FIFO depths that the specification allows at either end and
in the middle. The SRAMs are left out of the counts.

.. list-table::
   :header-rows: 1

   * - WH_DEPTH
     - cells
     - flip-flops
     - area (um2)
     - SLVT
     - layout estimate
     - ideal-clock WNS (ps)
   * - 8
     - 24,014
     - 9,394
     - 4,442
     - 2.2%
     - met, +5 ps
     - +25
   * - 12
     - 26,245
     - 10,949
     - 5,015
     - 2.6%
     - met, 0 ps
     - -55
   * - 16
     - 28,966
     - 12,498
     - 5,614
     - 2.3%
     - met, 0 ps
     - -53

Synthesis builds to the clock and spends spare time on area, so an estimate
of 0 ps means met. The ideal-clock slack leaves high fan-out nets
unbuffered and is pessimistic. Each step of four in depth adds about 1,550
flip-flops, 2,500 cells and 570 um2.

Every depth falls well short of the planned 48,000 placed instances, so the
depth was set to 16, which comes nearest (run P2: 34,401 placed instances
without taps). Nothing was added to reach the size.

The synthesized netlist at depth 12 was proved equal to the RTL by the
equivalence check in 29 s. The same check failed, as it must, on a copy of
the netlist with one AND gate swapped for an OR gate.
