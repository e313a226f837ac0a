Run R6: release 1.3, release run of commit c297948
====================================================

A clean clone of commit c297948 in a new folder was built with
``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=4`` (41 minutes,
sign-off 1.6d). The command built release 1.2's layout, its hand-off
views, its sign-off at the release bars and its own checks, then release
1.3's ECO on that layout, its hand-off views, its sign-off at the release
bars and its own checks.

Verdicts
--------

::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       11 of 11 items passed, 76 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dmr_node: 31 passed; not applicable: frozen, antenna, levels

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  frozen       7 of 7 items passed, 125 s
    PASS  slack        42 of 42 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  lvs          7 of 7 items passed, 206 s
    PASS  routing      6 of 6 items passed, 305 s
    PASS  gatesim      24 of 24 items passed, 449 s
    PASS  drc          3 of 3 items passed, 466 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 26 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS dmr_node_eco1: 32 passed; not applicable: antenna, levels

Nothing is pending. Release 1.2's eleven planted faults and the ECO's two
(a shape added on M6 in a copy of the ECO's GDS, and a spare connected
that the ECO's list does not name) were each caught by their check. Every
recorded figure of both configurations equals run F8's. The ECO's routed
DEF is byte for byte that of runs T7d and F8, and release 1.2's GDS has
the SHA-256 of F8's (``a123a4da...``).

Own checks
----------

Release 1.2::

    gds layers: PASS, 44 layers of build/pnr/final.gds equal to doc/gds_layers_1.2.tsv
    setup, slow, func, switching (ps)                       2.4  >= 0  met
    spare report: PASS

Release 1.3, on the ECO's layout::

    clk insertion 308.7 ps against 350 ps: met
    clk skew 50.7 ps against 80 ps: met
    clock layers: 97.6% on M6 and M7 against 90%: met
    padding: 7603 cells with 6 or more signal pins, 0 sides short of 1 site
    reserved tracks: 75630 wire and via shapes on M6 and M7 checked, 0 on a reserved track
    SLVT share: PASS, 3.3% of 39670 cells (limit 28%), LVT 4.5%, RVT 92.2%
    scan shift: PASS, 8 chains of 1789/1789/1789/1790/1789/1789/1790/76 flops (polarity iiiniinn), 8 SRAMs held off, 2 s
    unknown outputs (netlist): PASS, none after reset in 3295 samples, 18 of 18 control outputs unknown before reset, 1 s
    exception report: no clk to clk register path is excepted
    setup, slow, func, switching (ps)                       3.7  >= 0  met
    hold, fast, func, hold case (ps)                        2.0  >= 0  met
    seam hold margin, hold case, north-to-south (ps)       16.6  >= 0  met
    array wire timing: PASS (10 targets met)
    spare use: pass, 21 used, each named by the ECO list with its master, dont_touch cleared on 21; the list names 21 spares and 48 nets
    spare reach: pass, worst 41.28 um over the 49 complete groups that the change left unused, no limit
    changed paths: slow_func_switching worst setup +8.4 ps through _11316_ at u_router.g_output[2].u_output.out_data[35]$_SDFF_PP0_/D, met
    changed paths: PASS
    gds layer changes: PASS, 9 layers changed (M1 M2 V1 V2 M3 V3 M4 V4 M5), all within M1-M5 (M1 V1 M2 V2 M3 V3 M4 V4 M5)

The bench on the ECO's netlist (gate simulation, every run) gave the ring
figures ``bench_ring_refused_wait_cycles=10``,
``bench_ring_between_wait_cycles=9``, ``bench_ring_enable_wait_cycles=10``
and ``bench_ring_access_spacing_cycles=60``. The figures against release
1.2 are those of run F8's table, unchanged.
