Run R1: first release sign-off
==============================

A clean clone of commit 6e574cc was built and signed off
with ``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=4`` in 33 minutes:
synthesis, the thirteen layout stages and the GDS merge, ``make handoff``
(the views, the check of the abstract and the pin order compare), the
sign-off command with the release bars, and the project's own checks. The
pending list was empty. The routed design is the same as in run F3, whose
record gives the figures against run F2. Run R2 later signed off the
release again after the bench gained a run (``r2_release.rst``).

Verdict
-------

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 1673 s
    PASS  faults       6 of 6 items passed, 46 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dmr_node: 31 passed; not applicable: frozen, antenna, levels

The report marks the run as a release. ``rebuilt`` compared the committed
pin order with the one built from the routed design, and ``record`` found
every main figure within 2% of those recorded by run F3.

Worst paths
-----------

Identical to run F3 at every mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +38.5 ps, ``mesh_e_in_data[52]`` to a persistent head register
     - +17.3 ps, ``mesh_n_in_data[8]`` to a persistent FIFO entry
   * - func, TT
     - +159.2 ps, ``mesh_s_in_data[0]`` to a wormhole head register
     - +10.9 ps, ``apb_pwdata[21]`` to ``hold_wdata_high[5]``
   * - func, FF
     - +216.6 ps, ``mesh_s_in_data[0]`` to a wormhole head register
     - +6.5 ps, ``apb_pwdata[21]`` to ``hold_wdata_high[5]``
   * - shift, SS / TT / FF
     - +4.266 / +4.480 / +4.587 ns, ``scan_en`` to a bridge clock gate
     - +17.3 / +10.9 / +6.5 ps, as in func

Planted faults
--------------

Each fault was planted in a copy of the project and failed its own check,
which passed on a clean copy:

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - printed
   * - a clk tree of hold buffers
     - clock report
     - ``against 350 ps: missed``
   * - an M6 wire on a reserved track
     - layer report
     - ``shapes on reserved tracks``
   * - a scan input in mid-chain tied low
     - scan shift
     - ``scan shift: FAIL``
   * - a processor queue head left out of the reset
     - unknown outputs
     - ``unknown outputs (RTL): FAIL``
   * - an array pin moved one M7 pitch off its track
     - floorplan check
     - ``1 cross none``
   * - reserved M6 track 0 obstructed in the abstract
     - check of the abstract
     - ``FAIL reserved track obstructed: 1``

Own checks
----------

::

    pin order: 1276 pins, 674 of 674 array-reached pins on a reserved track of their own
    abstract check: pass
    clk insertion 271.1 ps against 350 ps: met
    clk skew 53.8 ps against 80 ps: met
    layer report: PASS
    SLVT share: PASS, 1.7% of 37158 cells (limit 28%), LVT 4.4%, RVT 93.9%
    scan shift: PASS, 8 chains of 1774/1774/1774/1774/1774/1774/1775/76 flops (polarity nnnnnnin), 8 SRAMs held off, 3 s
    unknown outputs (RTL): PASS, none after reset in 3295 samples, 18 of 18 control outputs unknown before reset, 0 s
    unknown outputs (netlist): PASS, none after reset in 3295 samples, 18 of 18 control outputs unknown before reset, 1 s

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``dmr_node.gds``
     - 68,781,204
   * - ``dmr_node.lef``
     - 324,896
   * - ``dmr_node.v``
     - 9,139,176
   * - ``dmr_node.pg.v``
     - 12,197,454
   * - ``dmr_node.spef``
     - 66,529,785
   * - ``dmr_node_func.sdc``
     - 3,063,314
   * - ``dmr_node_shift.sdc``
     - 3,065,184
   * - ``dmr_node_slow.lib``
     - 3,454,983
   * - ``dmr_node_fast.lib``
     - 3,398,455
   * - ``pin_order.tsv``
     - 76,007

Not run
-------

The seam, exception and clock structure reports were not rerun in R1; they
ran on F3's routed design, which R1 reproduced (same figures in ``record``).
No array-level tool read the views.
