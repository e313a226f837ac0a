B1: first clock tree, routing and GDS
=====================================

The placed design at depth 16 was taken through the clock trees, timing
repair at both corners, global and detailed routing, fill and the GDS merge.
Slack is extracted after routing, setup at the slow corner and hold at the
fast one.

SRAM clock pins
---------------

The first tree hung each SRAM's clock pin on the nearest ungated leaf net.
For banks 0 to 3 that net was 30 to 41 um away, because their read
registers are all behind clock gates, and the SRAMs were clocked at 305 ps
against 189 ps at the flops (136 ps of skew). Each SRAM now gets a buffer
of its own at the macro pin, fed from the first net above the leaf level.
The SRAMs then arrive at 246 to 257 ps against 215 ps at the earliest flop.

Clock layers
------------

The first routed layer report failed.

::

    clock nets above the sink-driving level: 63.9% of 3,619 um on M6 and M7 (at least 90%)

The router's clock layer range takes a clock gate's clock pin for a
register's, so the nets that feed only clock gates and buffers were routed
on M2 to M5 as if they were leaf nets. Every net above the leaf level is now
held to M6 and M7 by name, and the nets that repair adds to the tree get the
same spacing rule. The next report gave 98.2%.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS setup (ps)
     - WNS hold (ps)
     - TNS
     - overflow
     - DRC
     - area (um2)
   * - clock tree, before repair
     - +17.5
     - -42.1
     - 0
     -
     -
     -
   * - timing repair
     - +6.8
     - +5.1
     - 0
     -
     -
     - 12,792
   * - global route
     - +12.3
     - +6.2
     - 0
     - 14 edges over the adjusted capacity, all with free tracks
     -
     - 12,888
   * - detailed route, extracted
     - +17.4
     - +4.6
     - 0
     -
     - 0
     - 12,888
   * - finish, after fill
     - +17.35
     - +4.62
     - 0
     -
     - 0
     - 12,888

Insertion delay at the slow corner was 235.8 ps and skew 42.5 ps (193.3 to
235.8 ps, SRAMs 226 to 236 ps). The ``pclk`` tree has 82 ps of insertion
and 1.8 ps of skew. The layer report found 98.0% of the upper clock wire on
M6 and M7, no short padding on the 7,615 cells with six or more signal
pins, and none of 90,257 M6 and M7 shapes on a reserved track. The whole
flow from the placed design to GDS took about two minutes on 8 threads.

Both reports were seen to fail: the layer report on its first run above, on
a wire moved onto a reserved track and on an inverter moved against an
AO222 cell (two sides short of their site), the clock report on the placed
design without a tree.
