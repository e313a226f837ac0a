P2: placement at a wormhole depth of 16
=======================================

After the depth was set to 16 (run S1), the flow was run again from
synthesis to detailed placement at commit 9e47057. The die grew to
166.40 um (core 162.83 um from 12,196 um2 at 46%, plus the margin).

.. list-table::
   :header-rows: 1

   * - figure
     - P1 (depth 12)
     - P2 (depth 16)
   * - die side
     - 161.28 um
     - 166.40 um
   * - instances with taps
     - 35,575
     - 39,305
   * - instances without taps and fill
     - 30,766
     - 34,401
   * - standard-cell area
     - 6,120 um2
     - 6,906 um2
   * - utilization
     - 47.3%
     - 47.3%
   * - WNS, TNS
     - +54.8 ps, 0
     - +53.0 ps, 0
   * - worst hold
     - -7.3 ps
     - -7.6 ps
   * - SLVT share
     - 2.8%
     - 1.5%

The floorplan check passed all 12 items: eight chains of 1,774 or 1,775
flops on ``clk`` and 75 on ``pclk``, mesh pins mirrored on all 300 pairs,
processor spans disjoint and free on the opposite edge, halos at most
1.73 um, and no signal above M7. The placed instance count is 71.7% of the
planned 48,000.
