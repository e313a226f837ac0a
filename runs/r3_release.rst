Run R3: release 1.1
===================

A clean clone of commit 1f01e8a, which holds the record of run F6 in
``runs/signoff.csv``, was built with
``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=4`` (41 minutes, the
flow, the views, sign-off with its planted faults, and every own check).
The routed DEF is byte for byte that of run F6, so the worst paths and the
loaded view's figures are those of F6.

Verdict
-------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 341 s
    PASS  lvs          7 of 7 items passed, 381 s
    PASS  drc          3 of 3 items passed, 802 s
    PASS  exceptions   3 of 3 items passed, 1551 s
    PASS  faults       10 of 10 items passed, 246 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dmr_node: 31 passed; not applicable: frozen, antenna, levels
    clk insertion 322.2 ps against 350 ps: met
    hold: every link covers its neighbours' clock offset, the worst with 26.7 ps to spare
    array wire geometry: PASS
    array wire timing: PASS (9 targets met, 1 missed and listed as pending)

The report marks the run as a release. The lock check found the bench and
its two random cases equal to the locked copies. Every own check passed on
the same routed design: clock report, layer report, SLVT share, placement
figures, scan shift, unknown outputs on the RTL and the netlist, seam
report, exception report and both parts of the loaded view.

Planted faults
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - fault
     - what sign-off saw
   * - ``array_wire_on_block_metal``
     - exited with 2 and printed ``array wire geometry: FAIL``
   * - ``array_wire_slow_clock``
     - exited with 2 and printed ``array wire timing: FAIL``
   * - ``clock_tree_slowed``
     - exited with 2 and printed ``against 350 ps: missed``
   * - ``wire_on_reserved_track``
     - exited with 1 and printed ``shapes on reserved tracks``
   * - ``array_pin_off_track``
     - exited with 1 and printed ``1 cross none``
   * - ``scan_chain_broken``
     - exited with 2 and printed ``scan shift: FAIL``
   * - ``queue_head_not_reset``
     - exited with 2 and printed ``unknown outputs (RTL): FAIL``
   * - ``reserved_track_obstructed``
     - exited with 1 and printed ``FAIL reserved track obstructed: 1``
   * - ``seam_hold_too_large``
     - exited with 2 and printed ``short at the worst link``
   * - ``clk_hold_false_path``
     - exited with 2 and printed ``clk to clk paths are excepted``

The two new faults each fail only their own part. The timing part's
expected miss (``array_wire_setup_func``, listed in the pending list) hides
neither the geometry part nor any fault: the geometry fault stops the
geometry part alone, and the slow clock fails targets of the timing part
that the release layout meets (insertion, skew and hold).

Not signed off
--------------

Setup at SS in ``func`` with the array's wires switching against the tile
is -3.4 ps on ``mesh_e_out_data[16]`` and -0.4 ps on
``mesh_e_out_data[32]``, listed in the pending list. Release 1.1 is
therefore not signed off on that item, while sign-off itself passes at the
release bars. The landing checks (``.ci/run``) passed on a clean clone of
the same commit with an empty home, 6 steps in 13.5 minutes with the
release run beside it.
