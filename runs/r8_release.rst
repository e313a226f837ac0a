Run R8: release 2.1
===================

A clean clone of commit 6e10b72, the record of run F10, in a new folder
was built with ``make signoff SIGNOFF_FLAGS=--release`` at the flow's
pinned 12 threads (71 minutes, sign-off 1.6d). No step failed. The command built both grades' layouts
side by side from synthesis, then for each grade its hand-off views, the
sign-off at the release bars, every own check and the ECO flow with no
patch and its two checks.

The 1.0 GHz layout's GDS and DEF are byte for byte those of release 2.0
and run F10 (SHA-256 ``bdfcb84e...`` and ``cf418b62...``), and the grade's
those of run F10 and trial T9b (``bbf18028...`` and ``3f73d788...``), so
every layout figure of run F10 holds for this run.

Verdict of ``dmr_node``
-----------------------

::

    PASS  faults       16 of 16 items passed, 106 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS dmr_node: 31 passed; not applicable: frozen, antenna, levels

Verdict of ``dmr_node_1100``
----------------------------

::

    PASS  electrical   13 of 13 items passed, 154 s
    PASS  power        4 of 4 items passed, 421 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       17 of 17 items passed, 81 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS dmr_node_1100: 31 passed; not applicable: frozen, antenna, levels

The grade's planted faults are those of the 1.0 GHz grade, run on the
grade's own layout and views with ``make GRADE=1100``, and one more: a
pin of the grade's abstract moved by one track, which the abstract compare
with the 1.0 GHz grade's views must refuse.

Own checks and the ECO
----------------------

Every own check passed on both layouts, among them (grade)::

    clock shapes: PASS (70 nets, 10596 shapes, 6 DEFs after the shields)
    repair report: 410 hold buffers added after the shields, 687 hold buffers in the routed design
    array wire timing: PASS (11 targets met, 1 missed and listed as pending)
    abstract compare: 1276 pins, 2586 blockage shapes, 1276 pin order rows, size 166.400 by 166.400
    abstract compare: PASS

The ECO with no patch changed nothing on either grade::

    layout compare: PASS, every component, pin, special net and net of build/eco/pnr/final.def equals its start build/eco/pnr/eco_start.def
    gds layers: PASS, 44 layers of build/eco/pnr/final.gds equal to doc/gds_layers_2.0.tsv
    layout compare: PASS, every component, pin, special net and net of build/dmr_node_1100/eco/pnr/final.def equals its start build/dmr_node_1100/eco/pnr/eco_start.def
    gds layers: PASS, 44 layers of build/dmr_node_1100/eco/pnr/final.gds equal to doc/gds_layers_2.1_1100.tsv

The port delays of the grade count from a register within 0.11 ps of the
mean clock arrival at every corner (``port_reference_signoff``). The
loaded view of the 1.0 GHz grade misses the spread's median and largest
figure, and the grade's its largest figure only, both listed as pending.

Not run: an ECO with a real patch on either grade, and a seam between
tiles of the two grades.
