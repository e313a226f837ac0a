Run R2: release 1.0 with the saturation run and the seam and exception checks
=============================================================================

After run R1, the bench gained the ``saturate`` run (WRONG_WAY and
FRAME_DROP driven past 0xFFFF), and the seam and exception reports joined
the own checks with a planted fault each. The release was therefore signed
off again on the new commit. A clean clone of commit 256826f (tagged
``v1.0``) was built with ``make signoff PNR_THREADS=4``. The first attempt
passed ``--release --record`` to the command, which refused the pair
(``SIGNOFF ERROR: CI and releases compare figures with the record``) after
the flow and the views had been built. The same target was then run with
``SIGNOFF_FLAGS=--release`` on the same clone. Make found the layout and the
views current by content and rebuilt neither. Sign-off and own checks took
38 minutes.

The routed DEF is byte for byte the one of run R1, which is the layout of
run F3, so the worst paths and the layout figures are those of F3 and R1.

Verdict
-------

::

    PASS  bench        15 of 15 items passed
    PASS  gatesim      22 of 22 items passed, 544 s
    PASS  exceptions   3 of 3 items passed, 1866 s
    PASS  faults       8 of 8 items passed, 57 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dmr_node: 31 passed; not applicable: frozen, antenna, levels

The report marks the run as a release. The bench's eleven runs took 6.0 s
on the RTL, the longest being ``saturate`` (68,678 cycles), and passed on
both netlists from every start state.

Planted faults
--------------

The six faults of run R1 were caught again, and the two new ones as well:

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - printed
   * - the mesh outputs ask for 200 ps of hold
     - seam report
     - ``short at the worst link``
   * - a hold false path between clk registers
     - exception report
     - ``clk to clk paths are excepted``

Own checks
----------

::

    abstract check: pass
    clk insertion 271.1 ps against 350 ps: met
    clk skew 53.8 ps against 80 ps: met
    layer report: PASS
    SLVT share: PASS, 1.7% of 37158 cells (limit 28%), LVT 4.4%, RVT 93.9%
    scan shift: PASS, 8 chains of 1774/1774/1774/1774/1774/1774/1775/76 flops (polarity nnnnnnin), 8 SRAMs held off, 3 s
    unknown outputs (RTL): PASS, none after reset in 3295 samples, 18 of 18 control outputs unknown before reset, 0 s
    unknown outputs (netlist): PASS, none after reset in 3295 samples, 18 of 18 control outputs unknown before reset, 1 s
    hold: every link covers its neighbours' clock offset, the worst with 25.4 ps to spare
    exception report: no clk to clk register path is excepted

The views and their sizes are those of run R1. The array wire report
(run A1) was not part of this run.
