Run F8: release 1.3 candidate, both configurations recorded
=============================================================

A clean clone of commit 9ebca2a in a new folder was built with
``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=4`` (40 minutes). The
command built release 1.2's layout from its flow, its hand-off views, its
sign-off and own checks, then the ECO of release 1.3 on that layout, the
ECO's hand-off views, its sign-off and its own checks. The record of both
configurations was committed as ``runs/signoff.csv`` in commit c297948.

Verdicts
--------

::

    SIGNOFF PASS dmr_node: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL dmr_node_eco1 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record
            fail doc/spares_1.3.tsv: differs from build/eco/handoff/spares.tsv

The one failure was the committed spare list of release 1.3. The ECO's
hand-off had reused a list built in the working tree from an earlier ECO
list, so the committed file marked 25 spares used where the layout uses 21.
The list that F8 built was committed in c297948, and the hand-off target
now always rebuilds the list. Every other check of both configurations
passed, among them for the ECO::

    PASS  bench        16 of 16 items passed, 88 s
    PASS  slack        42 of 42 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  frozen       7 of 7 items passed, 148 s
    PASS  rtl          6 of 6 items passed, 187 s
    PASS  lvs          7 of 7 items passed, 229 s
    PASS  routing      6 of 6 items passed, 328 s
    PASS  gatesim      24 of 24 items passed, 452 s
    PASS  drc          3 of 3 items passed, 474 s
    PASS  mutants      2 of 2 items passed, 485 s

Release 1.2's 24 recorded figures are equal to those of run F7. Its
rebuilt ``final.gds`` and ``final.def`` have the SHA-256 that a rebuild of
commit e375a09 gave on another machine of this kind (``a123a4da...`` and
``3c94fddb...``), and the own check ``gds_layers`` found all 44 layers
equal to the committed digest of release 1.2. The ECO's ``final.def`` is
byte for byte that of trial T7d.

The ECO
-------

The patch: 22 registers change their next state, three groups of load
pins are mended (two enables of the ring registers and one input of the
bridge's error register) with logic built over nets of release 1.2, and the
solver proves the patched netlist equal to the resynthesized one at every
changed register. 21 spares of groups 8, 11, 41 and 52 carry it; 48 nets
change their connections and only those are routed again::

    spare use: pass, 21 used, each named by the ECO list with its master, dont_touch cleared on 21; the list names 21 spares and 48 nets
    gds layer changes: PASS, 9 layers changed (M1 M2 V1 V2 M3 V3 M4 V4 M5), all within M1-M5 (M1 V1 M2 V2 M3 V3 M4 V4 M5)
    changed paths: slow_func_switching worst setup +8.4 ps through _11316_ at u_router.g_output[2].u_output.out_data[35]$_SDFF_PP0_/D, met
    changed paths: fast_func_hold worst hold +21.2 ps through _11316_ at u_regfile.ring_base[0]$_SDFFE_PP0P_/SI, met
    spare reach: pass, worst 41.28 um over the 49 complete groups that the change left unused, no limit

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.2
     - release 1.3 (ECO)
   * - setup, ``func`` SS (ps)
     - at least 0
     - +36.7
     - +35.6
   * - hold, FF, both modes (ps)
     - at least 0
     - +8.45
     - +8.45
   * - clk latency and skew, sign-off (ps)
     - n/a
     - 247.94, 31.33
     - 247.92, 31.33
   * - clk insertion and skew, own report (ps)
     - 350, 80
     - 308.7, 50.7
     - 308.7, 50.7
   * - clock layers
     - at least 90%
     - 97.6%
     - 97.6%
   * - padding
     - one site
     - 7,603 cells, none short
     - 7,603 cells, none short
   * - reserved tracks
     - empty
     - 0 of 75,630 shapes
     - 0 of 75,630 shapes
   * - SLVT share
     - at most 28%
     - 3.3%
     - 3.3%
   * - IR drop
     - 2%
     - 0.91%
     - 0.91%
   * - cells added, removed, moved, resized
     - 0 each
     - n/a
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 48
     - n/a
     - 48
   * - switching setup, loaded view (ps)
     - at least 0
     - +2.4
     - +3.7
   * - hold case, loaded view (ps)
     - at least 0
     - +2.0
     - +2.0
   * - seam hold margin, hold case (ps)
     - at least 0
     - +16.6
     - +16.6
   * - clk insertion, skew twice (ps)
     - 350, 80
     - 325.4, 53.1
     - 325.4, 53.1
   * - coverage, mutants
     - 90%, 85% and 70%
     - 100%, 100%, 96.7%, 95%
     - 100%, 100%, 96.7%, 95%

Insertion, skew, the clock layers, the shields, the padding, the reserved
tracks and the IR drop are those of release 1.2, since no cell moved and no
wire above M5 changed. Sign-off's clock latency moved by 0.02 ps with the
extraction of the new wires beside the tree's leaf nets. The worst setup
path is the same in both (a west mesh input into the persistent buffer of
input 3), with the same gates and delays. Its input delay counts from the
clock arrival of a reference register that the constraints pick in each
session (design review, row Q3), and sign-off picked a register 1.1 ps
later on the ECO's layout, so the slack fell by 1.1 ps. The switching case
of the loaded view ends at the same register in both (a north mesh input
into the persistent buffer of input 0) and gained 1.3 ps. Its input delay
counts from a reference register too; the path was not traced further.

The placement figures of the ECO count the routed layout (39,670
instances, repair buffers and all 848 spares among them), so they read as
over the plan of 35,000, which counts the placed design before the tree;
that figure (35,285) is release 1.2's and unchanged.

Not checked in this run: the planted faults (run R6, the release run,
plants them). The lock was compared (2 of 2 for the ECO, whose bench is the
patched copy). An earlier commit message (c13e9e0) gave the ECO's mutants
as 30 of 30 from a bench trial; the recorded figures are 29 of 30 (96.7%)
and 19 of 20 control mutants (95%), the survivors those of release 1.2,
proved equivalent in run M1.
