Run X1: timing exceptions narrowed to the crossing registers
=============================================================

Run F2 recorded 26,838 excepted endpoints of 66,455 timed, for seven
exceptions on the resets and the clk/pclk crossings. ``make
exception_report`` counts, for each exception line, the endpoints that it
matches in each mode on the routed design at the slow corner, and checks
that no clk register-to-register path falls under an exception. It ran on
the routed design of F2 (the same layout) before and after the change.

Cause
-----

In shift mode ``scan_en`` has an input delay against ``pclk`` as well as
``clk``, since it reaches both clocks' scan flops. The crossing exceptions
were written from a whole clock (``-from [get_clocks pclk]``), so the
``pclk``-referenced arrival of ``scan_en`` at every ``clk`` flop fell under
the pclk-to-clk maximum delay and its hold false path, and the
``clk``-referenced arrival at every ``pclk`` flop under the other pair. None
of those endpoints is a crossing, and the written reasons did not cover
them.

Fix
---

The four crossing exceptions start at the registers of their clock
(``all_registers -clock``), so a port timed against both clocks keeps its
own setup and hold checks at every register (commit 26e4e5e). No budget is
looser, and every written reason still holds.

.. list-table::
   :header-rows: 1

   * - exception (constraints, common part)
     - func before
     - func after
     - shift before
     - shift after
   * - resets, maximum delay
     - 4
     - 4
     - 4
     - 4
   * - resets, hold false path
     - 4
     - 4
     - 4
     - 4
   * - clk to pclk, maximum delay
     - 35
     - 35
     - 114
     - 35
   * - pclk to clk, maximum delay
     - 155
     - 155
     - 13,107
     - 155
   * - clk to pclk, hold false path
     - 35
     - 35
     - 114
     - 35
   * - pclk to clk, hold false path
     - 155
     - 155
     - 13,107
     - 155
   * - all together
     - 194
     - 194
     - 13,225
     - 194

In both modes 20,732 clk register-to-register endpoints are timed, and none
is changed by an exception. The reset exceptions match only the two
synchronizer stages behind each of ``rst_n`` and ``presetn``. These are
asynchronous inputs whose input delay is a reference only, and the bench
runs ``reset_clk`` and ``reset_pclk`` release them at several phases of
their clock.

A partial sign-off on the same layout (``--only
sdc,constrained,exceptions,slack``) passed and gave 776 excepted endpoints,
against 26,838 in F2. Its exceptions check took 1,784 s against 2,421 s.
Shift setup at the slow corner rose from 4.144 ns to 4.183 ns, and hold did
not change. The newly timed ``scan_en`` paths have their worst hold at
+36.5 ps (``pclk`` reference into ``clk`` flops, fast corner) and +237 ps
the other way. The flow repairs ``func`` only, so these rest on margin.

The written constraints grow, since the register lists are written out in
full (the flat SDC views are about 3 MB).
