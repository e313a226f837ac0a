==========
Releases
==========

Each release is named by the commit that was signed off. The tags ``v1.0``
to ``v2.1`` exist only in the repository where they were made, so a clone
takes the commits from this table. Every release stays buildable from its commit
with ``make signoff``. From release 2.0 the locked bench is 2.0's, so the lock
check of an earlier commit compares that commit's bench with 2.0's and
differs.

.. list-table::
   :header-rows: 1
   :widths: 10 14 50 26

   * - release
     - commit
     - what changed
     - signed off by
   * - 1.0
     - 256826f
     - First release: the full design with scan, the flow to GDS, the
       hand-off views and the project's own checks.
     - run R2, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS,
       eight planted faults caught
   * - 1.1
     - 1f01e8a
     - The tile closed with the array's wiring on its reserved tracks, the
       RTL unchanged. A BUFx16f at the ``clk`` pin, supply shields beside
       the clock wires on M6 and M7, signal nets longer than 60 um on M2 to
       M5, a repair stage on extraction for hold in both modes, and a
       repair stage against the loaded view's corner. ``make
       array_wire_report`` joins the own checks in two parts, each with a
       planted fault. Setup in the switching case misses by 3.4 ps on mesh
       port paths and is listed as pending, so 1.1 is not signed off on
       that item.
     - run R3, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS, ten planted faults caught,
       every own check passed, one listed miss
   * - 1.2
     - bff1fd1
     - A base-layer revision with the function unchanged: 848 spare cells
       in 53 groups (LOCKED, dont_touch, spare flip-flops on chains 0 to 6)
       for metal-only changes, with ``make spare_report`` in the own checks
       and the hand-off view ``spares.tsv``; the array repair times port
       paths as the loaded view does; a hold repair stage guarded by the
       loaded corner. Setup in the switching case is met (+2.4 ps). The
       loaded view's clock spread doubled against 1.1, within its targets.
     - run R5, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS,
       eleven planted faults caught, every own check passed, nothing
       pending; recorded by run F7
   * - 1.3
     - c297948
     - A metal-only change on release 1.2's base layers: a write to
       RING_BASE or RING_SIZE is refused with PSLVERR while a route into
       the local port is enabled or a frame still arrives there, so that
       the bank-wait bound of 10 cycles needs no software rule. The RTL,
       bench and model changes are patches in ``eco/``; the ECO uses 21
       spares, reroutes 48 nets on M1 to M5 and changes the layers M1 to M5
       and V1 to V4 only. Its own sign-off configuration freezes ports,
       clock tree, placement, base layers, pins, pin order and outline.
       ``make signoff`` builds and signs off 1.2 and then 1.3.
     - run R6, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS on both configurations, thirteen planted faults caught, every own check passed on both layouts, nothing pending;
       recorded by run F8
   * - 2.0
     - 8584cc6
     - An all-layer revision. Release 1.3's refusal of ring writes is in
       the RTL, bench and model. Every repair after the clock shields holds
       the clock and changes cells only, its nets routed with every other
       wire held, so no upper clock wire moves after the shields. Hold is
       repaired only at ends that miss the margin, in three rounds that
       bound the hold case in the session (1,124 hold buffers, 2,353 in the
       hold stage of 1.2 alone). Each spare group gains an INVx4 and a
       BUFx4, and two groups carry two ``pclk`` scan flip-flops each on
       chain 7 (958 spares). The ECO flow takes its start, patches and
       untapped nets as parameters and runs once with no patch. Timing
       models of mode ``shift`` join the hand-off views. The loaded view's
       clock spread (median 5.5 ps, at most 16.5 ps) misses 1.1's figures
       and is listed as pending.
     - run R7, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS,
       sixteen planted faults caught, every own check and the ECO with no
       patch passed, the clock spread pending as an own item; recorded by
       run F9
   * - 2.1
     - 6e10b72
     - A second speed grade of release 2.0, level ``dmr_node_1100`` at a
       ``clk`` period of 909 ps, with the same RTL, bench, floorplan,
       pins, power grid, spare groups, and clock method with the tree
       builder's settings; the tree is each layout's own (70 nets above
       the leaf level against 109, run F10). The mesh
       budgets are 55% of the period (500 ps), the processor, reset and
       scan ports keep 400 ps. The grade is built by the same scripts with
       ``make GRADE=1100`` into a folder of its own, with one setting of
       its own (electrical repair in the hold rounds), and ``make
       signoff`` signs off both grades. The 1.0 GHz layout is byte for
       byte release 2.0's. The grade closes at +26.3 ps of setup and
       +4.2 ps of hold, with 268.75 nJ on the workload against 269.1 nJ;
       its abstract and pin order equal the 1.0 GHz grade's. The seam
       report derives the budgets' overlap from the constraints, and the
       held routing of each repair stage is a script of its own. The
       clock spread stays pending for both grades.
     - run R8, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS
       for ``dmr_node`` and ``dmr_node_1100``, every planted fault
       caught, every own check and the ECO with no patch passed on both;
       recorded by run F10

   * - 2.3
     - 559bb36
     - A transmit head takes the node's coordinates from NODE as it
       enters the DMA output register, so every head carries the
       coordinates in force when it is sent; release 2.1 built the first
       head of a block taken while the router was disabled before a later
       NODE write. The flow repairs hold in four rounds after the shields
       (the third round's routing had left the loaded view's switching
       setup at -7.3 ps in run F11). Every level is laid out again from
       synthesis, the compact derivative ``dmr_node_compact`` at
       157.44 um among them (release 2.2's plan; its side is not yet the
       smallest that closes). Per-layer digests are committed per level.
       The documents state the first APB accesses after a ``pclk``
       reset, when the transmit channel takes a descriptor, and six more
       rules that were missing.
     - run R9 (in run F12's clone, layouts reused): SIGNOFF PASS for
       ``dmr_node`` at the release bars, sixteen planted faults caught;
       ``dmr_node_1100`` and ``dmr_node_compact`` not yet signed off at
       the release bars (SIGNOFF PASS without faults and record in F12);
       recorded by run F12
