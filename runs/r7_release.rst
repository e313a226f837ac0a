Run R7: release 2.0, release run of commit 8584cc6
==================================================

A clean clone of commit 8584cc6, which holds the record of run F9, was
built in a new folder with ``make signoff SIGNOFF_FLAGS=--release
PNR_THREADS=12`` (52 minutes, sign-off 1.6d). The command built the layout
from synthesis, its hand-off views, the sign-off at the release bars with
the sixteen planted faults, every own check, and the ECO flow with no
patch and its two checks. It ended with no failed step.

Verdict
-------

::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 57 s
    PASS  slack        42 of 42 items passed, 128 s
    PASS  lvs          7 of 7 items passed, 154 s
    PASS  routing      6 of 6 items passed, 229 s
    PASS  gatesim      24 of 24 items passed, 325 s
    PASS  drc          3 of 3 items passed, 367 s
    PASS  ir           2 of 2 items passed, 396 s
    PASS  mutants      2 of 2 items passed, 405 s
    PASS  clocks       16 of 16 items passed, 669 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       16 of 16 items passed, 82 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS dmr_node: 31 passed; not applicable: frozen, antenna, levels

Every figure of the record equals run F9's, and the layout's ``final.def``
and ``final.gds`` are byte for byte those of runs T8g and F9 (SHA-256
``cf418b62...`` and ``bdfcb84e...``). Every own check printed the lines of
run F9, so that run's record (``f9_release_candidate.rst``) gives the worst
paths, the repairs per round, the port reference pins and the table
against release 1.3 for this run too. The sign-off command has nothing
pending. The project's pending list keeps one own item,
``array_wire_clock_spread``: the loaded view's clock spread (median
5.5 ps, at most 16.5 ps) misses release 1.1's figures, and every other
target of the loaded view is met.

Planted faults
--------------

Each fault was planted in a copy and caught by its check:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - fault
     - caught with
   * - ``clock_tree_slowed``
     - ``against 350 ps: missed``
   * - ``wire_on_reserved_track``
     - ``shapes on reserved tracks``
   * - ``scan_chain_broken``
     - ``scan shift: FAIL``
   * - ``queue_head_not_reset``
     - ``unknown outputs (RTL): FAIL``
   * - ``array_pin_off_track``
     - ``1 cross none``
   * - ``reserved_track_obstructed``
     - ``FAIL reserved track obstructed: 1``
   * - ``seam_hold_too_large``
     - ``short at the worst link``
   * - ``clk_hold_false_path``
     - ``clk to clk paths are excepted``
   * - ``array_wire_on_block_metal``
     - ``array wire geometry: FAIL``
   * - ``array_wire_slow_clock``
     - ``array wire timing: FAIL``
   * - ``spare_group_removed``
     - ``spare reach: FAIL``
   * - ``pclk_spare_on_clk``
     - ``not the pclk port``
   * - ``pclk_spare_off_its_chain``
     - ``clocked by pclk but on chain``
   * - ``clock_wire_moved``
     - ``clock shapes: FAIL``
   * - ``eco_cell_moved``
     - ``layout compare: FAIL``
   * - ``eco_shape_on_m6``
     - ``gds layers: FAIL``

Own checks
----------

::

    clk insertion 306.8 ps against 350 ps: met
    clk skew 52.0 ps against 80 ps: met
    clock shapes: PASS (109 nets, 11408 shapes, 6 DEFs after the shields)
    clock shields: PASS (6 stages, 2392 pieces added, 6735 left out)
    repair report: 813 hold buffers added after the shields, 1124 hold buffers in the routed design
    clock layers: 97.9% on M6 and M7 against 90%: met
    padding: 7813 cells with 6 or more signal pins, 0 sides short of 1 site
    reserved tracks: 87173 wire and via shapes on M6 and M7 checked, 0 on a reserved track
    SLVT share: PASS, 5.2% of 37709 cells (limit 28%), LVT 6.4%, RVT 88.4%
    scan shift: PASS, 8 chains of 1789/1789/1789/1790/1789/1789/1790/80 flops (polarity iiiniinn), 8 SRAMs held off, 1 s
    unknown outputs (netlist): PASS, none after reset in 3295 samples, 18 of 18 control outputs unknown before reset, 1 s
    hold: every link covers its neighbours' clock offset, the worst with 26.4 ps to spare
    exception report: no clk to clk register path is excepted
    array wire geometry: PASS
    array wire timing: PASS (10 targets met, 2 missed and listed as pending)
    spare reach: pass, worst 22.92 um (INVx4), every one of the 13 types within 25 um of every site
    spare report: PASS
    layout compare: PASS, every component, pin, special net and net of build/eco/pnr/final.def equals its start build/eco/pnr/eco_start.def
    gds layers: PASS, 44 layers of build/eco/pnr/final.gds equal to doc/gds_layers_2.0.tsv

Not checked
-----------

``make clock_structure`` (the insertion at the port registers of each
edge) is not among the own checks and was not run.
