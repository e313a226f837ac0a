F2: full sign-off from a clean checkout
=======================================

The frozen RTL at commit 29182a3 was cloned afresh, built to GDS by make
(synthesis, the thirteen layout stages and the GDS merge, 8 threads, about
five minutes) and signed off with ``--record``, which wrote
``runs/signoff.csv``. The project's own checks then ran on the routed
design. The sign-off took 40 minutes, part of it beside another full run.

::

    SIGNOFF PASS dmr_node: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The changes since run F1 were the bench following the bridge's refusal of an
access held through a ``pclk`` reset, a layout built from the frozen RTL, and
a buffer on every switching port.

.. list-table::
   :header-rows: 1

   * - figure
     - F1
     - F2
   * - setup slack, ``func``, slow corner
     - +15.2 ps
     - +33.1 ps
   * - hold slack, fast corner (both modes)
     - +6.5 ps
     - +4.1 ps
   * - setup slack, ``shift``, slow corner
     - +4.16 ns
     - +4.14 ns
   * - clock latency, skew (sign-off's figures)
     - 190.5 ps, 21.6 ps
     - 201.7 ps, 18.3 ps
   * - port skew
     -
     - 9.7 ps
   * - clock slew at the registers (typical)
     - 35.8 ps
     - 35.6 ps
   * - static IR drop (estimate)
     - 0.9%
     - 0.97% (6.8 mV)
   * - power on the workload (estimate)
     - 62.4 mW
     - 62.8 mW, 46.8 mW of it in the SRAMs
   * - placed cells, utilization
     - 35,385
     - 35,956, 48.4%
   * - die area
     - 27,689 um2
     - 27,689 um2
   * - wire length
     -
     - 460,245 um
   * - DRC markers beyond the stock ones, router violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - not run
     - 100%, 100%
   * - mutants caught, all and control
     - not run
     - 96.7%, 95%

The SRAM figures rest on the macro's typical-only view and on the 3 mW for
each that the limits assume, so power, drop and the paths that touch the
macros are estimates. DRC ran on 58 of the die's 289 windows, as the
command draws them.

The project's own checks on the same routed design:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew at the slow corner
     - 255.9 ps and 46.0 ps against 350 ps and 80 ps, met (the SRAM clock pins included)
   * - clock wire on M6 and M7 above the leaf level
     - 97.9% against 90%, met
   * - padding on cells with six or more signal pins
     - 7,629 cells, none short of one site
   * - wires and vias on reserved M6 and M7 tracks
     - 0 of 87,200 shapes
   * - SLVT share
     - 0.7% against 28%
   * - placed instances without taps and fill
     - 34,676, 72.2% of the planned 48,000
   * - scan shift through every chain
     - 8 chains of 1,774, 1,774, 1,774, 1,774, 1,774, 1,774, 1,775 and 76 flops, SRAMs held off
   * - unknown control outputs after reset, RTL and routed netlist
     - none in 3,295 samples

The two mutants that survive are taken as unobservable at the ports: the
DMA engine's own length check, which the register file makes redundant,
and a write pointer bit of the receive buffer for packets, which never
holds two flits because the write port drains one a cycle.
