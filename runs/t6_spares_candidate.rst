T6: spare cells and the switching case, release 1.2 candidate
=============================================================

Commit 808a03e, built with ``make gds`` at four threads, then
``make own_checks`` (every own check passed, the spare report among them)
and ``make spare_picture``. Sign-off was not run on this layout, so the
figures below are the flow's and the project's own checks', not sign-off's.
Runs T1 to T5 were trials of the hold repair stage on the same commit
series, and each rebuilt only the stages from the array repair on.

Spares
------

The spare stage placed 53 groups of sixteen cells (848 cells, 104.3 um²)
after global placement. The tree stage marked the 106 spare flip-flops
dont_touch once the tree was built. From the spare report:

.. code-block:: text

   spare groups: pass, 53 groups (spare_g00 to spare_g52), 53 complete, 848 cells
   spare placement: pass, 848 of 848 LOCKED and dont_touch
   spare ties: pass, 1272 inputs on their group's tie net, 106 tie nets driven by their own tie cell and reaching only their group, 636 combinational outputs open
   spare flops: pass, 106 with D on their group's tie-low net, SE from scan_en and CLK from clk through buffers and inverter pairs, no clock gate
   spare chains: pass, 106 flops on chains 0 1 2 3 4 5 6, SI from the previous element and QN to the next through buffers and inverter pairs only
   spare reach: pass, worst 23.19 um, limit 25 um
   spare report: PASS

With 45 groups (no group beyond the macro ends), an earlier trial of the
same report gave a worst reach of 29.67 um beyond the macro ends, which is
why the end groups were added.

.. image:: ../doc/images/spares.png
   :width: 600

Switching case and hold
-----------------------

The array repair now takes its port delays from the loaded view's own
session (``12_array_ports.sdc``), and a hold repair stage follows it. The
trials of that stage, all with the same array repair:

.. list-table::
   :header-rows: 1

   * - trial
     - hold stage
     - hold buffers
     - switching setup (ps)
     - hold, bare (ps)
     - hold case (ps)
   * - T1
     - bare corners only, margin 8 ps
     - 1,274
     - -25.4
     - +8.1
     - +0.3
   * - T3
     - loaded corner held, ends below the margin only
     - 220
     - +5.0
     - +3.7
     - -4.5
   * - T4
     - as T3, every coupling kept in extraction, margin 10 ps
     - 624
     - -7.8
     - -2.4
     - -12.7
   * - T5
     - as T4, two rounds
     - 669
     - -9.3
     - -2.5
     - -12.8
   * - T2, T6
     - loaded corner held, margin 8 ps, narrow ends padded
     - 2,353
     - +2.4
     - +6.1
     - +2.0

In T1 the repair put hold buffers behind the slow mesh input buffers, which
the loaded corner then refused. T3 to T5 show that the routing after the
repair moves the short paths (scan hops) by several picoseconds, so the
padding of ends that meet the margin narrowly is what keeps the hold case.
T6 repeated T2 exactly. From ``make array_wire_report``:

.. code-block:: text

   clk insertion, slow, couplings twice (ps)             325.4  <= 350  met
   clk skew, slow, couplings twice (ps)                   53.1  <= 80  met
   clk skew, slow, latest twice to earliest none (ps)       62.3  <= 80  met
   setup, slow, func, switching (ps)                       2.4  >= 0  met
   setup, slow, shift, switching (ps)                   4060.8  >= 0  met
   hold, fast, func, bare (ps)                             6.1  >= 0  met
   hold, fast, shift, bare (ps)                            6.1  >= 0  met
   hold, fast, func, hold case (ps)                        2.0  >= 0  met
   hold, fast, shift, hold case (ps)                       2.0  >= 0  met
   seam hold margin, hold case, north-to-south (ps)       16.6  >= 0  met
   worst setup, slow_func_switching: u_router.g_input[0].u_input.u_pers_fifo.head_data[59]$_DFFE_PP_/D from mesh_n_in_data[59]
   worst hold, fast_func_hold: u_port_w.rsp_rdata[53]$_DFF_P_/SI from u_dma.u_rx.u_wormhole_buffer.slot[1].u_entry.group[2].bits[42]$_DFF_P_/QN
   array wire timing: PASS (10 targets met)

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run R3)
     - T6
   * - bare setup at SS, flow's extraction
     - +29.0 (sign-off)
     - +32.9
   * - bare hold at FF, flow's extraction
     - +7.1 (sign-off)
     - +8.6
   * - switching-case setup
     - -3.4
     - +2.4
   * - hold case
     - +5.7
     - +2.0
   * - seam margin, hold case
     - +15.2
     - +16.6
   * - placed cells, spares, taps and fill excluded
     - 37,015
     - 38,822
   * - spare cells
     - none
     - 848
   * - ``clk`` insertion and skew, own clock report
     - 322.2, 52.2
     - 308.7, 50.7

Router violations after the last stage: 0. Not run on this layout: sign-off
(``make signoff``), the record and release runs, and the hand-off timing
models. The planted fault of the spare report was seen to fail on an earlier
layout of the same series, not on T6.
