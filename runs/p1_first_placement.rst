P1: first placement of the full node
====================================

The first run of the whole flow from synthesis to detailed placement, on
the full node at a wormhole depth of 12 (commit 294c1fd). The die side came
from 46% utilization of 5,015 um2 of cells, 845 um2 allowed for the scan
swap and 5,618 um2 of SRAMs, which gives a core of 157.96 um and a die of
161.28 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - instances (with taps)
     - 35,575
   * - utilization after detailed placement
     - 47.3%
   * - WNS, TNS (setup)
     - +54.8 ps, 0
   * - worst hold
     - -7.3 ps, on inputs whose minimum delay is 0
   * - global route (trial)
     - 16.3% of capacity, no overflow, hottest spot 114% on 0.1% of the die
   * - runtime
     - 45 s for the eight layout stages, 23 s of it in global placement

The worst paths, all met:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - router input's latched route, output arbitration, dequeue, credit counter
     - +54.8
     - 23 stages, about 190 ps in the adder chain of the counter
   * - router crossbar into the output registers
     - +88
     - crossbar select fan-out
   * - bank arbitration into the SRAM inputs
     - +118
     - select fanned out 11, 19, 38 wide, 111 ps on the last gate driving the wire to the macro
   * - grant back to the port queues
     - +227
     -
   * - response select
     - +682
     -

The setup target at placement (within about 5% of the period) is met with
margin. The hold misses are left to the repair after the clock tree.

The placer leaves the channels between the two macros of each pair empty
and puts the bank selects and read registers towards the centre. Timing
does not suffer, and the channels stay free for the hold buffers that the
SRAM inputs will need, but it differs from the floorplan text. This was
not changed.
