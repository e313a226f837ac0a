Run T7: trials of release 1.3's ECO on release 1.2's base layers
====================================================================

Release 1.2 was rebuilt from the flow of commit bff1fd1 in the working
tree (``make signoff`` at 4 threads, 17 minutes), and every trial of the
ECO ran on that routed database. The rebuild gave SIGNOFF PASS with 26 of
26 figures equal to the record of run F7, and its ``final.gds`` and
``final.def`` have the same SHA-256 as a rebuild of commit e375a09 on
another machine of this kind. The trials ran ``flow/eco_patch.py`` and the
three steps of ``flow/eco.tcl`` by hand, then ``signoff run
signoff/dmr_node_eco1.toml`` and the own checks on the ECO's layout. The
last trial (T7d) is the flow of commit 9ebca2a.

Patch
-----

The changed registers are found by comparing every register's next state
in the two netlists: 14,225 points, each candidate proved different or
equal by a solver. 22 differ: RING_BASE (11 bits), RING_SIZE (9 bits),
``ring_restart`` and the bridge's ``held_error``.

The first derivation put each changed register's data input on a net of
its own (45 spares). One x1 spare then drove the new enable of the eleven
RING_BASE registers, which stand up to 80 um apart, and setup missed by
980 ps. Mending the load pins of the old enables instead (the pins of
``_16077_``, ``net3229`` and ``_15922_``), with logic of the form "old
value and not window", and placing the patch by annealing its wire length,
brought it to 19 to 25 spares in four groups and met setup in every trial
after that.

Findings and fixes
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - trial
     - found
     - fix
   * - T7a
     - The bench on the patched RTL: a ring write accepted between two
       frames lets a processor wait 11 cycles (review row E6).
     - A fourth term of the window, an enabled route into the local port,
       reviewed by a reviewer who saw only the requirements and the plan
       (rows F1 to F8).
   * - T7a
     - The ECO's GDS changed V5, M6, V6 and M7 (18,869 to 18,852 V5
       shapes): nets tapped or cut by the patch had wiring above M5, and
       rerouting them lost it.
     - Nets with wiring above M5 (4,337 of them) are neither tapped nor
       cut. A net that only gains a pin keeps its wires and the router adds
       the branch.
   * - T7b
     - One end-of-line violation on M2 at a register's data pin: the free
       track kept beside the clock wire next to it closed the pin's way up.
     - No track is kept within 0.3 um of a pin that the patch connects, nor
       beside clock shapes under 0.5 um (pin stubs). Route clean.
   * - T7c
     - Loaded view, switching case: setup -4.3 ps through ``_16038_`` and
       +6.3 ps through ``_16031_``, 18 and 50 ps worse than release 1.2.
       Both are x1 inverter outputs on the router's select paths, and a tap
       adds 15 um of branch, since the groups stand 20 um apart. A spare
       buffer at the tap left -4.4 and -0.8 ps.
     - Neither net is tapped (``ECO_UNTAPPED`` in ``flow/eco.mk``); the
       patch takes the same function elsewhere. Switching setup +3.7 ps.

Last trial
----------

Trial T7d (``build/eco/signoff_t4``), the ECO's configuration::

    PASS  frozen       7 of 7 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  slack        42 of 42 items passed, 132 s
    PASS  rtl          6 of 6 items passed, 144 s
    PASS  routing      6 of 6 items passed, 252 s
    PASS  mutants      2 of 2 items passed, 268 s
    PASS  gatesim      24 of 24 items passed, 391 s
    PASS  drc          3 of 3 items passed, 414 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL dmr_node_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The record check failed only because no record of this configuration
existed yet. Own checks on the ECO's layout::

    clk insertion 308.7 ps against 350 ps: met
    clk skew 50.7 ps against 80 ps: met
    clock layers: 97.6% on M6 and M7 against 90%: met
    array wire timing: PASS (10 targets met)
    spare use: pass, 21 used, each named by the ECO list with its master, dont_touch cleared on 21; the list names 21 spares and 48 nets
    changed paths: slow_func_switching worst setup +8.4 ps through _11316_ at u_router.g_output[2].u_output.out_data[35]$_SDFF_PP0_/D, met
    gds layer changes: PASS, 9 layers changed (M1 M2 V1 V2 M3 V3 M4 V4 M5), all within M1-M5 (M1 V1 M2 V2 M3 V3 M4 V4 M5)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rebuild)
     - T7d
   * - setup, func SS (ps)
     - +36.7
     - +35.6
   * - hold, FF (ps)
     - +8.45
     - +8.45
   * - clk latency, skew (ps)
     - 247.94, 31.33
     - 247.92, 31.33
   * - IR drop
     - 0.91%
     - 0.91%
   * - cells added, removed, moved, resized
     - n/a
     - 0, 0, 0, 0
   * - nets rerouted
     - n/a
     - 48
   * - switching setup, loaded view (ps)
     - +2.4
     - +3.7

Not checked in these trials: the planted faults (a release run plants
them) and the record, which run F8 writes.
