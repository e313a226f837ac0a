Run R9: release 2.3 at the release bars
=======================================

Run R9 signs off, at the release bars, the layouts that run F12 built from
a clean clone of commit 2aabcf3. It ran in that clone, brought up to the
release commit with ``git pull``; the commits in between changed only the
record, documents and the sign-off configurations, and make found every
layout, view and stage up to date, so the GDS and DEF are F12's byte for
byte. It is therefore not a build from a clean checkout of the release
commit.

First attempt, commit 99806d0
-----------------------------

``make signoff_grade SIGNOFF_FLAGS=--release`` for ``dmr_node`` and
``dmr_node_1100`` side by side::

    ERROR faults       15 of 16 items passed, 223 s
            error clock_wire_moved: the command fails without the fault:
            make[1]: *** [scripts/checks.mk:89: clock_shapes] Error 2
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL dmr_node (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
    SIGNOFF FAIL dmr_node_1100 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The planted fault ``clock_wire_moved`` runs ``make clock_shapes`` in a
copy of the project whose build holds only the files that the fault
names; its list stopped at the third hold round's DEF, so the clean copy
failed with ``clock shapes: cannot run: no build/pnr/12_hold_repair_4.def``
before any fault was planted. Every other fault was caught, the record
check found every main figure within 2% of F12's, and every own check and
the ECO flow with no patch passed on both levels (array wire timing, spare
report, clock shapes, layout compare and the 44 GDS layers against the
level's digest among them). The run of ``dmr_node_compact`` was started
beside them and stopped by hand when the three sign-offs together held
41 of 47 GB.

Commit 559bb36 adds the fourth round's DEF to the fault's list in all
three configurations.

Second attempt, commit 559bb36
------------------------------

The sign-off of ``dmr_node`` and ``dmr_node_1100`` at the release bars and
``make signoff_grade`` of ``dmr_node_compact``, all three side by side,
ran out of memory about four minutes in (the grade's sign-off ended with
exit status 137) and the machine stopped every run. Nothing of it is
counted.

Third attempt, commit 559bb36
-----------------------------

``signoff run signoff/dmr_node.toml --release`` alone (20 minutes,
sign-off 1.6d)::

    PASS  faults       16 of 16 items passed, 128 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS dmr_node: 31 passed; not applicable: frozen, antenna, levels

The own checks and the ECO flow with no patch of ``dmr_node`` are those of
the first attempt on the same GDS and DEF; the configuration change of
559bb36 touches only the fault's copy list.

Not run at the release bars at 559bb36: ``dmr_node_1100`` (its first
attempt passed every check but the fault above, and its own checks and
ECO checks) and ``dmr_node_compact`` (no attempt finished). Both passed a
whole sign-off with the record in run F12, without the faults and record
checks.
