Run R5: release 1.2
===================

A clean clone of commit bff1fd1, which holds the record of run F7 in
``runs/signoff.csv``, was built with
``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=4`` (18 minutes on this
machine: the flow to GDS, the hand-off views, sign-off with its planted
faults, and every own check). Sign-off was version 1.6d. The routed DEF and
the GDS are byte for byte those of a first release run of the same commit
made in a folder where no lock could be found (there sign-off's lock check
was not applicable, so that run is not counted), and every one of the 24
figures in the record equals run F7's. The spare picture made from this
DEF equals the committed one of run T6. The loaded view's targets that R5
printed (below) equal F7's; the worst path of each case is quoted in F7's
record and was not listed again here. A release run of the same commit
on an earlier machine also ended in SIGNOFF PASS, but its reports were
lost with that machine, so this run is the one of record.

Verdict
-------

::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  slack        42 of 42 items passed, 122 s
    PASS  lvs          7 of 7 items passed, 136 s
    PASS  routing      6 of 6 items passed, 194 s
    PASS  drc          3 of 3 items passed, 329 s
    PASS  exceptions   3 of 3 items passed, 689 s
    PASS  clocks       16 of 16 items passed, 690 s
    PASS  faults       11 of 11 items passed, 74 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dmr_node: 31 passed; not applicable: frozen, antenna, levels
    clk insertion 308.7 ps against 350 ps: met
    clk skew 50.7 ps against 80 ps: met
    clock layers: 97.6% on M6 and M7 against 90%: met
    padding: 7603 cells with 6 or more signal pins, 0 sides short of 1 site
    reserved tracks: 75630 wire and via shapes on M6 and M7 checked, 0 on a reserved track
    SLVT share: PASS, 3.3% of 39670 cells (limit 28%), LVT 4.5%, RVT 92.2%
    scan shift: PASS, 8 chains of 1789/1789/1789/1790/1789/1789/1790/76 flops (polarity iiiniinn), 8 SRAMs held off, 1 s
    unknown outputs (netlist): PASS, none after reset in 3295 samples, 18 of 18 control outputs unknown before reset, 1 s
    hold: every link covers its neighbours' clock offset, the worst with 31.8 ps to spare
    exception report: no clk to clk register path is excepted
    array wire geometry: PASS
    array wire timing: PASS (10 targets met)
    spare reach: pass, worst 23.19 um, limit 25 um
    spare report: PASS

The report marks the run as a release. The lock check found 0 of the 6
locked files missing or changed and no pending row, since the pending list
is empty. ``rebuilt`` found the committed pin order and spare list equal to
those rebuilt from the routed design. Every own check passed on the same
routed design: clock report, layer report, SLVT share, placement figures
(35,285 instances at plan, spares and later cells aside), scan shift
through the spare flip-flops, unknown outputs on the RTL and the netlist,
seam report, exception report, both parts of the loaded view and the spare
report. Global routing ended with 18 gcell edges over by one track and none
short of tracks; detailed routing and sign-off's rule check found no
violation.

The loaded view's targets as ``make array_wire_timing`` printed them in
this run:

::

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

Planted faults
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - fault
     - what sign-off saw
   * - ``spare_group_removed``
     - exited with 2 and printed ``spare reach: FAIL``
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

The new fault removes one spare group from a copy of the routed database,
and only the spare report's reach prints its message. Sign-off notes that
the project is over 3 GB, so its fault copies lack 91 built files of over
1 MB; every fault still failed as it should.

Signed off
----------

Release 1.2 is signed off on every item: SIGNOFF PASS at the release bars
in both modes, every planted fault caught, every own check passed, every
target of the loaded view met, and an empty pending list. Open beyond the
targets is the doubled clock spread of the loaded view (run F7, section
The clock spread doubled), whose targets it still meets.
