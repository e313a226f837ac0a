Run T9: trials of the 1.1 GHz grade
===================================

The grade ``dmr_node_1100`` was built in the working tree from commit
0cfad7f, ``make GRADE=1100 gds`` at 12 threads, with synthesis at 909 ps by
the same script and every flow setting at its 1.0 GHz value. Sign-off ran
``signoff run signoff/dmr_node_1100.toml`` on each layout, and the loaded
view came from ``make GRADE=1100 array_wire_timing``.

Synthesis met its estimate of 909 ps with 2 ps to spare (29,009 cells,
SLVT 3.8%, against 29,028 cells and SLVT 2.4% at 1.0 ns). The latest path
ran from the register file's ``route_enable`` into an input unit's
``worm_owed``, the class of path that the plan names first.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - trial
     - flow
     - result
   * - T9a
     - the 1.0 GHz flow unchanged, at 909 ps
     - Setup after placement +10.0 ps (ideal clocks), +6.5 ps at global
       route, +10.3 ps after detailed routing, +23.2 ps at the finish
       stage; overflow 11 tracks on 11 edges. Sign-off: 28 checks passed,
       setup +24.9 ps at SS, hold +2.4 ps at FF, 69.52 mW, 268.74 nJ on
       the workload (limit 269.1), IR drop 1.18%. Loaded view: every
       target met (switching setup +11.3 ps, hold case +0.8 ps, seam
       +11.9 ps, insertion 302.2 ps, skew 49.5 ps and 53.2 ps) but the
       clock spread's largest figure, 18.8 ps against 14.2 ps (median
       4.2 ps, met). Failed: electrical, 12 pins over the 0.32 ns slew
       limit at SS (worst ``_30832_/B2`` at 0.390 ns), and record, which
       had no row for the level yet.
   * - T9b
     - T9a from the first hold round on, with slew, capacitance and
       fanout repaired in every hold round (setting
       ``routed_electrical_repair``)
     - Sign-off: every check passed but record (no row for the level
       yet), setup +26.3 ps at SS, hold +4.2 ps at FF, electrical 13 of
       13, 69.52 mW, 268.75 nJ on the workload (limit 269.1), IR drop
       1.18%, cell area 7,325.71 um². Loaded view: switching setup
       +8.1 ps, hold case +0.8 ps, seam +12.1 ps, insertion 302.3 ps, skew
       49.5 ps and 53.2 ps, spread median 4.3 ps and largest 18.8 ps
       (pending, as at 1.0 GHz). ECO with no patch: no component, pin or
       net changed, 44 of 44 layers equal to the digest written from this
       layout. GDS and DEF SHA-256 bbf18028... and 3f73d788....

Cause of T9a's slew misses
--------------------------

The twelve pins are the loads of eight nets that the array repair's setup
repair rebuffered (``rebuffer771`` and its kind, an INVx6 driving eleven
pins). That repair times its new nets on estimated wires. The held routing
of the next session then ran them round the wires that it must keep, and
the flow's own slew report on the routed and extracted stages shows the
misses from ``12_array_repair`` on (0.416 ns at ``_30832_/B2``), with none
before it. The repair rounds after the shields ran no electrical repair,
so nothing mended them. The 1.0 GHz layout has no such pin at any of
these stages.

The fix is a flow setting, ``routed_electrical_repair``, off by default
so that the 1.0 GHz layout stays that of release 2.0, and on in the
grade's settings. Each hold round then runs the electrical repair on
routed and extracted wires before its timing repair. In T9b the first
round found seven slew misses, resized seven cells and inserted twelve
buffers on ten nets. The earlier stages of T9b are those of T9a.

No other lever was needed. The threshold-voltage mix, placement weights
and the repair margins stay at their 1.0 GHz values.

1.0 GHz grade
-------------

With the grade's changes in place (the period variable in the constraints,
the build folder, the held routing as a script, the pinned thread count),
``make gds`` at the default settings rebuilt the 1.0 GHz grade from
synthesis: its netlist equals release 2.0's, and its GDS and DEF are byte
for byte those of runs F9 and R7 (SHA-256 bdfcb84e... and cf418b62...),
every GDS layer equal to the release 2.0 digest.
