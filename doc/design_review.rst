===============
Design review
===============

The plan was reviewed against the requirements by engineers who had no part
in it, first as a whole (R1 to R31), again after the first fixes (S1 to
S6), after the revised plan (C1 to C9), after the layout revision (D1 to
D7), for the array's wiring over the tile (W1 to W5, V1 to V9), for the
spare cells (P1 to P5, Q1 to Q7), for the metal-only change of release
1.3 (E1 to E5), for the fourth term of its window (F1 to F8), for the
all-layer revision of release 2.0 (H1 to H5), for the choices made in
its flow (G1 to G9), for the 1.1 GHz grade of release 2.1 (J1 to J8) and
for the compact derivative of release 2.2 (N1 to N5). Row K1 was found on the recorded layout of release
1.2, and row E6 by the bench on the patched RTL of release 1.3. Each fault
they could show is listed with its severity, its fix, and the test or run
that covers it. No requirement was eased.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Descriptors had no class, so nothing in the array could send
       persistent flits. A persistent flit that won the local output in the
       middle of a packet was written into that packet's block and shifted
       the rest of it by one word.
     - serious
     - Class bit in the descriptor. Persistent traffic is headerless
       frames. The receive channel keeps one context per class and writes
       frames into a receive ring set over APB.
     - bench run ``test=persistent``
   * - R2
     - With a locked packet stalled on credits at the head of its buffer, a
       persistent flit behind it on the same input left at edge 3 and
       reached the next node at edge 4.
     - serious
     - Each input offers its persistent head whenever it can leave, its
       wormhole head otherwise.
     - bench run ``test=persistent``
   * - R3
     - A route changed after three flits of a frame sent the rest elsewhere.
       A disabled route left flits waiting to leave by the next route
       enabled.
     - serious
     - The route is latched at the frame's head until its tail. A head that
       meets a disabled route discards its frame, returns the credits and
       is counted in FRAME_DROP.
     - bench run ``test=persistent``
   * - R4
     - After ``presetn`` alone the cleared request toggle looked like a new
       request, and the holding registers' reset values were written to
       address 0. After ``rst_n`` alone a completed write ran again. Nothing
       carried the ``clk`` reset into ``pclk``.
     - serious
     - Toggle handshake with unreset holding registers. Each side adopts the
       other's phase while either domain is in reset. The ``clk`` reset
       state is synchronized into ``pclk``. Resets last at least four
       ``pclk`` cycles.
     - bench runs ``test=reset_clk`` and ``test=reset_pclk``
   * - R5
     - Four processors reading bank 0 in every cycle held the DMA write port
       off under round robin. A persistent stream into the local port ran
       at 8 words in 12 cycles, backed up, and broke the 3-cycle crossing
       upstream.
     - serious
     - The DMA write port is granted first at every bank, with round robin
       over the other five requesters.
     - bench run ``test=banks``
   * - R6
     - About 8,000 clock sinks at 60 ps of slew need several hundred leaf
       buffers. With their feeding nets on M4 the M6 and M7 share of clock
       wire came to about 17% against 90%.
     - serious
     - Every clock net above the leaf level is routed on M6 and M7, with an
       H-tree to sixteen taps.
     - planned: clock-layer report from the routed database
   * - R7
     - ``proc_n`` and ``proc_s`` pins at the same x shorted unrelated nets
       when tiles abut, and likewise east and west.
     - serious
     - Disjoint spans, each kept free on the opposite edge.
     - floorplan check in CI (``make floorplan_check``), pin spans
   * - R8
     - A transmit head pushed straight into the local buffer overtook read
       data still in the bank pipeline, so a 40-word block put its second
       head inside the first packet.
     - serious
     - Each head passes through the read pipeline in a slot of its own.
     - bench run ``test=dma``
   * - R9
     - ``proc_X_req_ready`` from a register stayed high at the edge after
       ``rst_n`` fell, so a processor saw a transfer accepted that the reset
       then lost.
     - serious
     - Ready is gated by the reset synchronizer (stage 3 since S4). Clocks
       run during reset.
     - bench run ``test=reset_clk``
   * - R10
     - The credit round trip was stated as 3 cycles, not 4, and the local
       input's loop through the read pipeline is longer still, so a
       persistent depth of 4 could not keep one flit per cycle there.
     - minor
     - Round trip stated as 4 cycles, credits captured directly in the
       counter, persistent depth 6. The local loop is 6 cycles, with the
       DMA engine spending a credit in the cycle it arrives, so the
       persistent depth of 6 covers it with no spare.
     - bench run ``test=links`` (all four outputs and the local input at one
       flit per cycle)
   * - R11
     - ``scan_en`` was a constant in both modes, so scan entry and exit
       were never timed.
     - minor
     - Mode ``shift`` times ``scan_en`` as an input.
     - planned: sign-off timing in ``shift``
   * - R12
     - Credit counters preset at reset sent flits into an unconnected edge
       link and into a neighbour that left reset a cycle later.
     - minor
     - Counters start at zero and inputs return their depth once the router
       is enabled. Routes that face off the mesh are refused. Unused links
       are tied low.
     - bench run ``test=links``
   * - R13
     - A node given the wrong x coordinate sent packets back and forth until
       an output locked on its own packet.
     - minor
     - NODE writes are refused while the router is enabled. A head that
       would leave by its own input is discarded and counted in WRONG_WAY.
     - bench runs ``test=links`` and ``test=registers``
   * - R14
     - A fifth descriptor push, a length of 0 and a length over the maximum
       had no defined outcome, and a push that stalled APB could hang the
       bus.
     - minor
     - PSLVERR for each, a readable queue level, and both channels wrap at
       the end of memory.
     - bench runs ``test=dma`` and ``test=registers``
   * - R15
     - Receive status kept only the last packet, while one APB read takes
       about 40 ``clk`` cycles.
     - minor
     - Four-entry status queue with an overflow flag.
     - bench run ``test=dma``
   * - R16
     - With a head in every 33 flits, packets cap the two DMA ports at
       32/33 of an access per cycle, so six accesses per cycle could not be
       sustained.
     - minor
     - The figure is measured with headerless frames on both DMA channels.
     - bench run ``test=workload``, figures of bank accesses and link flits per
       cycle
   * - R17
     - Cycle 1 also carries each grant back to its port queue, a round trip
       from the edge to the centre that the timing plan did not count.
     - minor
     - Stated in the specification. The queues sit as far in as the port
       budget allows.
     - planned: placed timing at the slow corner
   * - R18
     - M6 and M7 shapes wider than minimum need 0.072 um of spacing and
       would reach into a reserved track once the array routes it.
     - minor
     - Only minimum-width wires and via stacks on M6 and M7. The clock rule
       adds spacing only.
     - planned: reserved-track report and DRC
   * - R19
     - A register behind a closed clock gate never saw its synchronous
       reset.
     - minor
     - Every gate is enabled while its domain is in reset.
     - planned: gate-level simulation from all ones, and the four-state
       simulation
   * - R20
     - A packet whose tail disagreed with its length, or a head bit inside a
       packet, had no defined outcome.
     - minor
     - The head bit is ignored on an input whose packet is in progress. A
       mismatch is written as received and flagged in the record.
     - bench run ``test=dma``
   * - R21
     - A full-rate persistent stream holds off a locked wormhole packet for
       as long as it lasts.
     - minor
     - None in hardware, since persistent routes must take priority. The
       specification states it.
     - bench runs ``test=persistent`` and ``test=workload``
   * - R22
     - Registers shifting through the chains drove the SRAM enables and
       wrote the arrays.
     - minor
     - The wrapper holds chip enable low while ``scan_en`` is high.
     - planned: scan shift simulation
   * - R23
     - Same-word writes from two requesters, and overlapping copies, had no
       stated outcome.
     - minor
     - Grant order, stated as free for software.
     - bench run ``test=banks``, and the interface document, section Concurrent
       requests
   * - R24
     - The receive buffer's depth was not given. It needs four flits per
       class for one flit per cycle.
     - minor
     - Six flits per class.
     - bench run ``test=dma`` (loopback through a mesh link into the receive
       ring)
   * - R25
     - The floorplan text put select registers in the bank channel, which
       would add a sixth load stage.
     - minor
     - Wording corrected.
     - none needed
   * - R26
     - The router's cycle 1 as first planned (buffer read mux, route
       compute, arbitration, crossbar, wires from the west band to the east
       output register) was estimated at 1,074 ps against 952 ps at RVT.
     - serious
     - Each buffer keeps its head in an output register, and the route is
       computed on write and stored with the head. Estimated at 687 ps.
     - planned: placed timing at the slow corner, the router's worst path
       reported
   * - R27
     - The grid generator rejects a via onto a 0.032 um M6 strap, and every
       legal wider strap breaks spacing to a reserved track or covers one.
       With stacks only every 10.24 um the SRAMs dropped 3.4%.
     - serious
     - No M6 or M7 straps. Single-cut stacks from M5 to M8 on free tracks
       at every crossing, M8 pitch 5.12 um or less.
     - planned: sign-off IR drop and grid checks, reserved-track report
   * - R28
     - A clock gate driving a whole 72-bit buffer entry gave an estimated
       406 ps of insertion and 143 ps of slew.
     - serious
     - Gates drive at most about 20 registers, in the leaf position. Clock
       cells may be LVT.
     - planned: insertion and skew report after the clock tree
   * - R29
     - With the default 10 um halos the centre arms shrank to about 21 um
       at a 165 um die and to 10 um at 154 um.
     - minor
     - Halos of 4 um or less.
     - floorplan check in CI (keep-outs at most 4 um), and planned: congestion
       map of the first placement
   * - R30
     - SRAM input hold at the fast corner left about 38 ps before skew, so
       up to 592 SRAM input pins may need hold buffers.
     - minor
     - Room for hold buffers kept in the pair channels.
     - planned: hold at the fast corner after the clock tree
   * - R31
     - Obstructing the reserved tracks in the abstract would stop the
       array's router from using them.
     - minor
     - The abstract obstructs M6 and M7 everywhere except on the reserved
       tracks.
     - planned: abstract read back, reserved tracks open
   * - S1
     - A route rewritten during a persistent frame could name the output
       that another input's latched frame still held, and two frames mixed
       on that output.
     - serious
     - A route write naming an output held by another input's latched
       frame is refused with PSLVERR. Register HELD shows the held outputs.
     - bench run ``test=persistent``
   * - S2
     - Disabling and re-enabling the router returned the initial credits a
       second time, or lost the credits counted while disabled, so links
       overflowed or stopped.
     - serious
     - ENABLE is cleared only by the ``clk`` reset (a write of 0 is
       refused). Initial credits are returned once per reset, and credit
       inputs are counted at all times.
     - bench run ``test=links``
   * - S3
     - DMA write priority could starve a bank (a ring of one word writes one
       bank in every cycle), and the stated processor wait of five cycles
       was wrong.
     - serious
     - RING_SIZE must be a non-zero multiple of 8, else PSLVERR. The worst
       wait is 10 cycles and a load takes at most 15, derived in the
       specification, section Bank crossbar, for a request at the head of
       an empty queue (see C4).
     - bench run ``test=banks`` (one-word packets to one word against four
       processors loading that bank, wait measured)
   * - S4
     - Asynchronous reset assertion into synchronous resets let registers
       reset on different edges, so an SRAM could see a half-reset request
       and corrupt a word.
     - serious
     - Assertion is synchronized too (stages 3 and 4 of ``reset_sync``), so
       every register resets on one edge, and port handshakes close one
       cycle earlier.
     - bench run ``test=reset_clk``
   * - S5
     - A ``pclk`` reset alone could replay the last APB access.
     - serious
     - The ``pclk`` reset is synchronized into ``clk``, whose side adopts
       the request phase while it lasts, so no access is replayed.
     - bench run ``test=reset_pclk``
   * - S6
     - The array cannot reach the east and west processor pins (on M4) from
       the reserved M6 tracks.
     - serious
     - Each east and west processor pin gets its own reserved M6 track. The
       landing shapes first planned were dropped, because the router's
       check counted them as unconnected pin pieces. Each pin is now one
       vertical M5 shape across its reserved track (specification, section
       Pin plan).
     - runs P3 and F3, the floorplan check and the check of the abstract

Review of the revised plan
==========================

The revised plan (the reset scheme, ENABLE and credits, the held-output
rule, the ring rule and wait bound, the APB bridge's reset handling and the
east and west pins) was read against the requirements by a reviewer with
no part in it, who worked concrete cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - One tile reset alone while its neighbours run. A neighbour's counter
       keeps its credits and the reset tile returns its depth again, so the
       neighbour holds twice the depth and can overrun the buffer. The link
       back to the neighbour gets no credits, because the neighbour's
       ENABLE cannot be cleared.
     - serious
     - One ``rst_n`` is driven to all sixteen tiles, and a tile must never
       be reset alone (integration notes, section Clocks and resets). No
       hardware change.
     - integration notes, and bench run ``test=reset_clk``, which resets
       the node together with its modelled neighbours
   * - C2
     - An APB access that the master held through a ``pclk`` reset was
       performed twice, once before the reset took effect and again when
       the bridge left reset.
     - serious
     - An access starts only after a setup phase seen out of reset. An
       access phase held through the reset is refused at once with PSLVERR
       and is not performed again, although it may have been performed once
       before the reset took effect. ``presetn`` is expected to reset the
       APB master too.
     - bench run ``test=reset_pclk`` (held access refused, not repeated)
   * - C3
     - The array cannot reach the north and south processor pins, nor the
       clock, reset, APB and scan pins mid-south, from the reserved M6 and
       M7 tracks. These pins are on M5 at 0.192 um, and only about one in
       four lines up with a reserved M7 track.
     - serious
     - Each such pin gets its own reserved M7 track at 0.256 um. The pin is
       one horizontal M6 shape on a non-reserved track, across its reserved
       track. The north and south edges need 150 x 0.192 + 2 x 143 x
       0.256 + 102 x 0.256 = 128.1 um, which fits the die.
     - runs P3 and F3, the floorplan check and the check of the abstract
   * - C4
     - The 15-cycle load bound holds only for a request at the head of an
       empty queue. A request queued behind another can take 25 cycles.
     - minor
     - Bound stated as 5 cycles plus 10 for each request in or ahead of it
       in the queue.
     - bench run ``test=banks`` (``processor_wait_cycles``)
   * - C5
     - Writing RING_BASE or RING_SIZE while a persistent frame arrives
       moves the pointer to the base, which can put two ring words on one
       bank back to back and break the 10-cycle wait.
     - minor
     - In release 1.2 and earlier software writes the ring registers only
       while no persistent frame is arriving at the local port, stated as a
       condition of the bound. From release 1.3 the register file refuses a
       ring write while a route into the local port is enabled or a frame
       is still arriving there (rows E1 to E6 and F1 to F8), and the bound
       holds without the rule.
     - the interface document, section Concurrent requests, and from
       release 1.3 bench run ``test=ring_window``
   * - C6
     - The bridge's handling of a ``clk`` reset was underspecified. It did
       not say in which cycles the ``clk`` side may perform an access, nor
       when the ``pclk`` side refuses without a handshake.
     - minor
     - Stated exactly. The acknowledge phase follows the synchronized
       request phase in every cycle. An access is performed only while the
       ``clk`` domain is out of reset and no ``pclk`` reset is seen, and a
       phase adopted otherwise is answered with an error. The ``pclk`` side
       refuses a new access at once, without toggling the request phase,
       while it sees the ``clk`` reset.
     - bench run ``test=reset_clk``
   * - C7
     - Hold across the seam between tiles has no budget. The mesh ports'
       minimum delays are 0, and a neighbour's clock may arrive later.
     - minor
     - The hold slack left at a mesh output and at the neighbour's mesh
       input is summed for every link and compared with 5% of both tiles'
       insertion delays plus the 8 ps hold uncertainty. Every link covers
       it, so the minimum output delay stays 0. The allowance is stated in
       the integration notes.
     - ``make seam_report``, run F3
   * - C8
     - The halo arithmetic used the die side instead of the core side.
       Across the core of 158.58 um four macros and eight halos leave about
       59.7 um, and vertically about 58.6 um.
     - minor
     - Figures corrected, and recomputed for the die estimate of 166.40 um
       (core 163.70 um): 64.8 um across and 63.7 um vertically.
     - none needed
   * - C9
     - NODE written after the routes could leave an enabled route facing
       off the mesh, so its frames would wait for ever.
     - minor
     - A NODE write is refused with PSLVERR while ENABLE is 1 or any
       PROUTE\_\ *i* has EN = 1.
     - bench run ``test=registers``

Review of the layout revision
=============================

The revised plan (the corrected size, the pair channel, array pins as
single shapes across their reserved tracks, the clock tree as built, and
the abstract) was read against the requirements by another reviewer with no
part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The plan specified the abstract only for M6 and M7. With M5 blocked
       like M6 the 286 east and west processor pins (M5) would have no
       opening, and with M1 to M5 open the array's router could route
       through the tile.
     - serious
     - The abstract is specified layer by layer: M1 to M5 and M8 obstructed
       except the pin shapes, M6 and M7 obstructed except the reserved
       tracks and the M6 array pins, supply pins on M9.
     - the check of the abstract in ``make handoff``, run F3
   * - D2
     - An upper clock wire on a track next to a reserved track keeps its
       double spacing only while the reserved track is empty. Once the
       array routes there, its wire runs at minimum spacing over that
       length, which the block's extraction does not see.
     - minor
     - Measured with a grounded wire on every reserved track (run A1). The
       upper clock wires keep two tracks from every reserved track, so they
       gain capacitance only where array wires cross them. Insertion rises
       from 271.1 ps to 287.5 ps, skew stays 52 ps. Signal wires beside the
       reserved tracks lose setup, the worst slack falls from +39.5 ps to
       +5.0 ps, hold is unchanged. Repair with the array's capacitance was
       tried and not adopted.
     - run A1. Switching neighbours are not modelled, so the array closes
       timing with its wires in the tile's extraction.
   * - D3
     - The budget table did not say what port delays count from. Counted
       from the ``clk`` pin, the insertion delay would come out of the
       output budget and a tree at the 350 ps target would miss it.
     - minor
     - Stated: port delays count from the mean clock arrival at the
       registers inside the block, as the constraints set them.
     - the constraints, sign-off of run F3
   * - D4
     - The clock layer rule was shown for ``clk`` only. ``pclk`` also has
       nets above the sink-driving level.
     - minor
     - Stated for both trees. The ``pclk`` upper nets have 98.3% of their
       wire on M6 and M7.
     - ``make clock_structure`` and ``make layer_report``, run F3
   * - D5
     - The floorplan check was said to fail when two array pins share a
       track, which every correct floorplan does on the free M6 or M5
       track that holds the pins.
     - minor
     - Wording corrected to a shared reserved track, which is what the
       check tests.
     - the floorplan check
   * - D6
     - The tree's earliest sink was not given, so the 80 ps skew target
       could not be checked from the plan.
     - minor
     - Earliest and latest sink arrival given, SRAMs included.
     - ``make clock_structure``, run F3
   * - D7
     - Text left from the earlier plan: the read-data register "next to the
       macro", the cycle-1 wire ending at the bank's channel, and the rule
       text naming a trunk.
     - minor
     - Corrected. The cycle-1 estimate now includes the wire along the
       macro's pin edge and the SRAM input hold buffers.
     - run F3 (bank paths met at the slow corner)

Review of the array wiring
==========================

Release 1.1 was reviewed against five cases set for the array's wiring over
the tile (W1 to W5). The changed plan (the loaded view, the clock port
buffer and shields, the long-net rule and the repair stages after routing)
was then read against the requirements by a reviewer with no part in it
(V1 to V9).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Doubling run A1's grounded figures predicted about -30 ps of worst
       setup and about 180 ps lost on the router outputs once the array's
       wires switch, before any fix.
     - serious
     - Measured instead of predicted (run L1): -218.0 ps worst and 314 ps
       lost on the worst router output, more than predicted, because A1
       grounded the wires and counting a coupling none takes a net below its
       bare capacitance. The port buffer, the clock shields, the long nets on
       M2 to M5 and the two repair stages after routing took it to -3.4 ps on
       mesh port paths, listed as pending.
     - runs L1 and T1, ``make array_wire_report`` in run F6
   * - W2
     - Stand-in wires on a supply net leave no coupling to scale, so a
       doubled case would silently equal the quiet one.
     - serious
     - Each stand-in wire is a net of its own with a pin, extracted with
       every coupling kept. The scaling step fails when either reserved layer
       brings no stand-in wires or no coupling to the block; seen to fail on
       the flow's own parasitics (no stand-in net) and on a loaded view with
       its couplings removed.
     - ``make array_wire_timing``, run F6
   * - W3
     - The clock's coupling cancels between launch and capture unless the
       spread is counted, about 33 ps at SS by A1's figures.
     - serious
     - Each clock pin's late arrival with the couplings twice less that with
       none is added to its setup uncertainty. Measured 77 ps median on
       release 1.0 (run L1), then cut to 4.4 ps median and 14.2 ps at most by
       the port buffer and the shields.
     - switching case of ``make array_wire_timing``, runs L1 and F6
   * - W4
     - The seam's hold allowance of 25.4 ps at the closest link shrinks by
       about 19 ps at FF when the receiving tile's clock is slowed.
     - serious
     - The seam report runs in the hold case (early none, late twice). On
       release 1.0 the margin was -19.9 ps, a shrink of 45 ps (run L1). With
       the shields it is +15.7 ps at the closest link, and the allowance
       offered to the array is lowered to that in the integration notes.
     - seam report in ``make array_wire_timing``, run F6
   * - W5
     - An expected miss of the timing part must not hide the geometry part or
       the planted faults.
     - moderate
     - Geometry and timing are separate make targets and own checks, each
       with its own planted fault and message. The timing part prints every
       figure, exits 0 only when each miss has its own row in the pending
       list, and fails on any other.
     - faults ``array_wire_on_block_metal`` and ``array_wire_slow_clock``,
       release run R3
   * - V1
     - The counts of twice and none bound the delay only for an array edge no
       faster than the tile net's own. A 15 ps edge against a 50 ps victim
       gives an effective factor of about 3 and of -1, and a switching wire
       can put about 0.3 V of noise on a quiet net beside it.
     - serious
     - Not fixed. The method and the specification's assumptions stand as set
       (slew no slower than the block's maximum transition). The
       specification and the integration notes state that faster edges and
       noise on quiet nets are not analysed, and the integration notes ask
       the array to keep its edges no faster than the tile's or to check
       crosstalk itself.
     - open, integration notes
   * - V2
     - The loaded view was refused only when neither layer coupled; the
       geometry check found only touching shapes, so a wide pad 0.024 um from
       a stand-in wire passed; a listed miss lets the timing part pass.
     - serious
     - Each reserved layer must now bring its stand-in wires and couplings.
       The router's rule check runs on the loaded view and fails on any
       violation between a stand-in wire and the block; seen to fail on a
       wide wire one track from a reserved track. The listed miss stays: the
       pending list is the project's record of what is not signed off, and
       the README says that 1.1 is not signed off on it.
     - ``make array_wire_geometry``, run F6
   * - V3
     - Shields on the tracks beside a reserved track stand 0.032 um from the
       array's wire, below the 0.048 um that the plan keeps from other nets.
     - moderate
     - The 0.048 um is the shields' own clearance at their ends, not a kit
       rule. 0.032 um is the kit's minimum spacing, and the rule check of the
       loaded view finds no violation between a stand-in wire and a shield or
       any other shape.
     - ``make array_wire_geometry``, run F6
   * - V4
     - Since none is at most bare, the spread at the latest sink is at least
       13 ps (335.2 twice against 322.2 bare), not a few picoseconds, and the
       20 ps aim does not cover the credit that port paths give back.
     - moderate
     - The 322.2 ps came from the flow's extraction and the 335.2 ps from the
       loaded view's, whose resistance differs. With the same settings the
       bare insertion is 331.0 ps, equal to none. The spread is measured per
       pin (1.9 to 14.2 ps, median 4.4 ps). The port paths' credit is not
       seen by the repair, which is why two mesh output paths end 3.4 ps and 0.4 ps short; stated
       and listed.
     - run F6, pending ``array_wire_setup_func``
   * - V5
     - Skew with the couplings twice at every sink does not bound skew, since
       wires may switch in either direction at one edge.
     - moderate
     - The skew from the latest sink twice to the earliest sink none is also
       computed and held to 80 ps: 58.2 ps.
     - ``make array_wire_timing``, run F6
   * - V6
     - The hold case cannot be built with one parasitics file, and the
       reconvergence credit removes derate differences only.
     - moderate
     - The hold case reads early parasitics with the couplings none and late
       ones with them twice. The credit is the late less the early arrival at
       the common pin, so it includes the couplings there (17.4 ps on the
       worst internal hold path, 131.5 ps late against 114.1 ps early).
       Stated in the specification.
     - run F6
   * - V7
     - The repair passes undo one another: the setup pass comes last with no
       hold pass after it, the clock is both held and re-shielded, and the
       loaded view is not extracted between passes.
     - moderate
     - Order stated: hold in both modes, then the loaded view extracted
       again, then setup against it with a hold recheck at the fast corner.
       The scan_en paths are constant in func, so that pass touches none of
       them. The clock is held in both repairs; the re-shielding only adds
       shields where a clock wire has a free track without one, and added
       none in run F6. Hold in every case is measured afterwards and met.
       The first repair on extraction does not hold the clock; in release
       1.2 that let the clock spread double (row K1).
     - run F6; run F7 for release 1.2
   * - V8
     - The long-net rule has no exemption for clock nets, and a long net on
       an M6 array pin would lose access to its pin.
     - moderate
     - The rule takes signal nets only (the clock nets are of clock type and
       none of the 1,233 selected is a clock net), which the specification
       now says. Pin access may leave the layer range; the router and sign-
       off's routing check find no fault.
     - ``make layer_report`` (98.1% of the upper clock wire on M6 and M7),
       routing check of run F6
   * - V9
     - The clock tree figures disagree: 300.2 ps with a 5% late derate is
       315.2 ps, not 322.2 ps, and level 5 was listed as driving no registers
       although 101 sinks are five cells below the pin.
     - minor
     - The 300.2 ps is midway between the early and late derate, the 322.2 ps
       the late arrival with the late slews, from the flow's extraction. Both
       are now named. Level 5 drives 99 registers and two SRAMs, now in the
       table.
     - ``make clock_structure``, run F6

Review of the spare cells
=========================

The plan for release 1.2 (spare cells in the base layers, and the
switching-case setup item at its cause) was reviewed before it was built
(P1 to P5). The changed plan (groups beyond the macro ends, the group as
built, the port delays of the array repair and the hold repair stage) was
then read against the requirements by a reviewer with no part in it (Q1 to
Q7). Row K1 was found afterwards on the recorded layout. Rows that are not
settled say so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A dont_touch flip-flop stops the clock tree builder, so spares marked
       dont_touch at insertion would end the first build at the tree.
     - serious
     - Combinational spares and ties are dont_touch at insertion. The spare
       flip-flops are placed LOCKED, left free until the tree is built and
       marked before the repair stages.
     - run T6 (the tree stage marks 106 spare flip-flops), the spare report
       of runs F7 and R5
   * - P2
     - A 25 um square grid gives exactly 25 um in open area before rounding
       and the group's extent, a macro removes grid points and leaves its
       sides 37.5 um from a group, and a straight-line measure counts
       groups on the far side of a macro.
     - serious
     - Staggered 20 um grid, a group beside each macro side that faces
       logic, and the reach measured round the macro footprints.
     - the spare report's reach and its planted fault (``spare_group_removed``)
   * - P3
     - "Every input tied, every output open" cannot hold for a spare
       flip-flop, whose scan pins and output belong to its chain.
     - minor
     - Rules by cell type: a flip-flop has only its data input tied, and its
       output feeds the next scan input.
     - the spare report, ``make scan_check`` through every chain
   * - P4
     - Clearing and setting ENABLE again would return every input's credits
       a second time.
     - serious, answered
     - No change. The register file refuses a write of 0 to ENABLE, and a
       tile is never reset alone (specification, section Reset).
     - interface document, section Register map, and the bench's
       refused-write test
   * - P5
     - A processor was said to wait at most one cycle for a DMA write, but
       two receive contexts and a ring wrap can put two writes to one bank
       back to back.
     - moderate, answered
     - No change in hardware. RING_SIZE is a non-zero multiple of 8 and the
       wait is at most 10 cycles for a request at the head of its queue.
     - specification, section Worst wait for a bank
   * - Q1
     - The hold repair stage pads every end to 8 ps at the bare fast corner,
       although the hold case adds the clock spread only beyond the common
       part of the clock paths, so most short paths need less. The setup
       guard can only refuse buffers, and the stage routes after the last
       loaded extraction.
     - serious
     - Closed in release 2.0. In release 1.2 the hold case was not timed
       inside the repair session, trials that padded only the ends below
       the margin ended 4.5 ps to 12.8 ps short in the hold case, and the
       stage kept the padding (2,353 buffers). In release 2.0 every hold
       repair works only at ends that miss its margin, and the repairs
       after the shields bound the hold case in the session in three
       rounds, each routing its buffers with every other wire held and
       extracting the loaded view again for the next (rows H2 and G1).
     - runs T6 and F7 for release 1.2; run F9 for release 2.0: 1,124
       hold buffers in the routed design, hold +4.2 ps at FF in both modes
       (sign-off), hold case +3.0 ps, seam margin +22.4 ps
   * - Q2
     - The port-delay correction could charge the reconvergence credit
       twice, input paths get only the flat margin, and the output stage
       from register to pin was not reported as shortened.
     - serious
     - Answered. The loaded view takes the credit back from output paths,
       which the three-corner repair session had given, so the correction
       charges it once. Input paths take no credit in either session. The
       output stage is shortened by the repair's own sizing against these
       delays, not by a separate step. Switching-case setup at least 0 is a
       target of the loaded view.
     - runs T6 and F7 (switching-case setup +2.4 ps). A per-port table of
       repair against loaded slack was not made.
   * - Q3
     - The port delays refer to the register nearest the mean arrival,
       picked again in every session, so views and sessions may time a
       port against different registers.
     - moderate
     - Answered in release 2.0 (row H1). Naming one register was found to
       break the locked budgets, which count from the mean clock arrival,
       so the constraints keep the mean and each session picks its own
       register. Each run record gives the pin that sign-off and the loaded
       view took and its distance from the mean at each corner, so that a
       slack that moves between sessions is explained by a figure.
     - own checks ``port_reference`` and ``port_reference_signoff``; run
       F9: sign-off took a ``clk`` pin within 0.001 ps of the mean at SS,
       TT and FF
   * - Q4
     - The layers that a metal-only change keeps are not named, and nothing
       shows that a rebuild of the base layers equals the released ones.
     - moderate
     - Closed in release 1.3. A digest of every GDS layer of release 1.2 is
       committed with its generator. ``make signoff`` compares the rebuilt
       layout with it layer by layer, and lists the layers that the ECO
       changed, which must be metal and vias from M1 to M5. The integration
       notes (section Metal changes) name the nine layers that release 1.3
       changed.
     - own checks ``gds_layers`` and ``eco_gds_layers``, each with a planted
       fault; runs F8 and R6 (44 of 44 layers equal, nine changed)
   * - Q5
     - The spares are x1 and x2 cells only, with no clock gate and no
       ``pclk`` flip-flop, so some changes (a new ``pclk`` register, a
       strong driver, a gated register) cannot be made.
     - moderate
     - Closed in release 2.0 (row H4). Each group gains an INVx4 and a
       BUFx4, and the two groups nearest the APB bridge's ``pclk``
       registers carry two ``pclk`` scan flip-flops each on chain 7. No
       clock gate is added, since a metal change keeps the clock tree
       frozen. The integration notes list what the spares cannot serve.
     - the spare report and its planted faults ``spare_group_removed``,
       ``pclk_spare_on_clk`` and ``pclk_spare_off_its_chain``, caught in
       run R7; 958 spares in 53 groups in run F9
   * - Q6
     - The plan's sizing (about 33 groups, 530 cells, under 1% of the area)
       no longer holds for 53 groups.
     - minor
     - The specification (section Spare cells) now gives the built figures:
       53 groups, 848 cells, 104.3 um².
     - the spare report of runs T6, F7 and R5
   * - Q7
     - The groups beyond the macro ends depend on where the grid falls, and
       the boundary rows use most of the reach allowance.
     - minor
     - The end groups are derived by the placement script from the dropped
       grid points, not listed by hand. The worst reach (23.19 um) lies at a
       site in the bottom row.
     - the spare report of runs T6, F7 and R5, its planted fault in run R5
   * - K1
     - Found on the recorded layout, not by the reviewer: the loaded view's
       clock spread (couplings twice less none, SS) doubled against 1.1, a
       median of 9.2 ps and at most 26.9 ps against 4.4 ps and 14.2 ps. The
       first repair on extraction does not hold the clock and reroutes the
       upper wires of 114 clock nets (1.1: 79); the later re-shielding added
       1,994 pieces and left 799 out for want of a strap (1.1: 418), and the
       first round's shields stay beside tracks that the clock has left.
     - moderate
     - Cause fixed in release 2.0, target missed. Every repair after the
       shields holds the clock cells and nets, changes cells only and
       routes only the nets that it changed with every other wire held, so
       no wire or via of a clock net above the leaf level changes after
       the shields are laid (row H3). The spread is then that of the tree
       as routed, a median of 5.5 ps and at most 16.5 ps, above 1.1's
       figures and listed as pending. Routing the tree's upper nets first
       is kept; guard tracks beside the reserved tracks were tried and
       dropped (rows G4 to G6).
     - runs F7 and a rebuild of release 1.1 for release 1.2; run F9 for
       release 2.0 (0 of 109 upper clock nets changed, 11,408 shapes; skew
       from latest twice to earliest none 59.3 ps against 80 ps, hold case
       +3.0 ps)

Review of the metal-only change
===============================

The plan for release 1.3 (a write to RING_BASE or RING_SIZE refused while
a persistent frame is arriving at the local port, made in metal only on the
base layers of release 1.2) was read against the requirements by a
reviewer with no part in it (E1 to E5). Row E6 was found afterwards by the
bench on the patched RTL, and its fix, a fourth term of the window, was
reviewed in turn (F1 to F8, below). The ECO's sign-off, timing and loaded
view are those of the recorded run F8 and the release run R6. From release
2.0 the window is in the RTL, and the bench and the random cases that test
it are those of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A one-word frame has its head and tail on one flit and never sets
       HELD[4]. With a window of HELD[4] alone, ring base 0, size 64 and the
       pointer at word 8 (bank 0), a one-word frame in cycle *c* and an
       eight-word frame in *c* + 1, a RING_BASE write in *c* + 1 is
       accepted. The first frame's word goes to word 8 and the second
       frame's first word to word 0 in the next cycle, so bank 0 takes two
       ring writes back to back.
     - serious
     - The window is the OR of an enabled route into the local port,
       HELD[4], a persistent flit in the local output register and a
       non-empty persistent receive buffer. Every cycle up to the frame's
       head and after it is refused while the route is enabled, and the
       output register term also refuses *c* + 1.
     - bench run ``test=ring_window`` (writes from *c* - 1 to *c* + 3
       beside a one-word frame, and beside one-word frames back to back
       and a one-word frame ahead of an eight-word one), and on the ECO's
       netlist by the gate simulation of the ECO sign-off configuration
   * - E2
     - RING_BASE and RING_SIZE are two writes. The base is written with no
       frame arriving, a 128-word frame starts, and the size write is
       refused, so the frame runs over 128 words of a ring meant to hold 64
       and overwrites coefficients. No use of PSLVERR makes the pair safe.
     - serious
     - The refusal protects the bank wait only. The interface document
       gives the steps for moving the ring: disable the persistent routes
       into the local port, wait for HELD[4] clear and the last record,
       write both registers and check PSLVERR on both, enable the routes
       again. With the routes disabled no frame can start between the two
       writes, and a route enabled between them refuses the second.
     - the interface document, sections Register map, Moving the receive
       ring and Concurrent requests, and bench run ``test=ring_window``
       (the ring move with frames still arriving, and the pair with a
       route enabled between the writes)
   * - E3
     - A registered window refuses in cycle *t* on the window of *t* - 1.
       Its first refusal is in *c* + 2, so the write in *c* + 1, the first
       that can split a frame, is accepted.
     - serious
     - No registered window. The window is combinational from registers,
       and a setup miss on its path is met by the choice of spares, a
       spare buffer and the wire's layer, or listed. A miss of 4.3 ps in
       the switching case (trial T7c, through a tapped x1 inverter on the
       router's select paths) was met by tapping the same function
       elsewhere.
     - runs F8 and R6: the changed paths met in every routed and loaded
       case (worst setup +8.4 ps in the switching case, worst hold
       +21.2 ps in the hold case), and the bench's writes at each end of
       the window (``test=ring_window``)
   * - E4
     - Clock nets at the leaf level run on M4 and below without shields.
       An ECO wire routed beside the register file's leaf net at minimum
       spacing delays its capture clock, where the hold case has little
       margin. The plan also took insertion, skew and IR drop as unmoved,
       which a correct ECO may not meet exactly.
     - serious
     - ECO wires keep one free track beside every clock wire on M1 to M5,
       but within 0.3 um of a pin that the patch connects and beside clock
       shapes under 0.5 um (pin stubs), where the kept track closed a
       register's data pin in trial T7b. Every path is timed again by
       sign-off and the loaded view, and insertion, skew and IR drop are
       reported against their limits and against release 1.2.
     - runs F8 and R6: clock insertion 247.92 ps and skew 31.33 ps against
       247.94 ps and 31.33 ps in release 1.2, own report 308.7 ps and
       50.7 ps as in 1.2, IR drop 0.91% as in 1.2, hold case +2.0 ps as in
       1.2, and the changed paths met in every routed and loaded case
   * - E5
     - If the mapping gated RING_BASE, RING_SIZE and PSLVERR but not the
       restart register, a refused write would still move the pointer,
       and checks on the resynthesized netlist alone would pass.
     - serious, answered
     - The final netlist is written from the ECO's layout. Equivalence
       proves it against the resynthesized RTL of release 1.3 register by
       register, and the gate simulation runs every bench run on it. The
       configuration takes its layout files from the ECO's layout.
     - runs F8 and R6, the ECO's configuration: equiv, rtl and gatesim
       (24 of 24, every bench run) on the netlist written from the ECO's
       layout
   * - E6
     - With the window of three frame terms, a write accepted between two
       frames still moves the pointer next to both. An eight-word frame's
       last word falls on bank 0, the write comes in the cycle after that
       word is written, and a one-word frame's head leaves its buffer in
       the same cycle, so its word goes to the base, also on bank 0, four
       cycles later. With one-word packets to bank 0 around them, a
       processor sees W W R W W R W R W R W G and waits 11 cycles.
     - serious
     - Answered by a fourth term, ``route_into_local``, which refuses a
       ring write while any route of inputs 0 to 3 into the local port is
       enabled. A write between frames is then accepted only with every
       such route disabled, the next frame's head leaves only after a
       later route write, and its first word comes at least 63 cycles
       after the last word at the old pointer (specification, section
       Worst wait for a bank). The 10-cycle bound holds without a software
       rule from release 1.3.
     - bench run ``test=ring_window``: the case of this row, now refused
       (figure ``ring_between_wait_cycles``), and the write accepted with
       the route disabled and enabled again at the fastest APB rate
       (``ring_enable_wait_cycles``), both at most 10

Review of the fourth term
=========================

A reviewer who saw only the requirements and the plan read the fourth
term of the window (an enabled route of inputs 0 to 3 whose OUT has bit 2
set, beside HELD[4], the local output register and the persistent receive
buffer) and made the findings below. Each is answered in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - what the plan now says
     - covered by
   * - F1
     - The plan did not say where a route is latched. A head that waited
       at its input with a route to port 4 latched while the route is
       disabled would be neither in the route term nor in the frame terms,
       and would reopen row E6.
     - serious
     - A route is latched when the head leaves its input, in cycle *c*, at
       edge *c* + 1, and a latched route to port 4 is exactly HELD[4]. A
       head that waits in its buffer holds no latched route, takes the
       route in force when it leaves, and is discarded if that route is
       disabled. The rest of a latched frame leaves for the local port
       after its route is disabled, and HELD[4] covers it up to its tail
       (specification, section Refused ring writes).
     - bench run ``test=ring_window``: a frame latched into the local
       port, the rest of it held upstream, its route disabled, HELD and
       PROUTE read, and ring writes refused 40 cycles before its tail and
       in the cycle of its tail, then accepted three cycles after it
   * - F2
     - The claim that no software rule is needed rests on how close two
       register writes can come through the APB bridge. The route is
       disabled before the ring write and enabled again after it, and the
       first new word comes about 2 cycles after the enable, so the claim
       needs about 8 cycles between the accesses, which the plan did not
       derive.
     - serious
     - From the toggle handshake, two accesses start at least six ``pclk``
       periods apart and are performed in ``clk`` at least 59 cycles apart
       at 1.0 GHz and 100 MHz, which gives at least 63 cycles between the
       last word before a restart and the first after it. A gap of 8 needs
       the accesses only 4 cycles apart, which holds for any ``clk`` at
       least as fast as ``pclk`` (specification, section Worst wait for a
       bank).
     - bench run ``test=ring_window``: the ring write in the first cycle
       that accepts it after a frame whose last word falls on bank 0, the
       route enabled at the fastest APB rate, a frame that waited upstream
       leaving in the first cycle it can with its word on bank 0 at the new
       base, one-word packets to bank 0, figure ``ring_enable_wait_cycles``
       at most 10 and ``ring_access_spacing_cycles`` at least 59
   * - F3
     - A change seen by software: with a route into the local port enabled
       and no traffic, a ring write was legal under the rule of release
       1.2 and is now refused with PSLVERR, has no effect and leaves the
       pointer unchanged, every time it is tried. Moving the ring during a
       live stream needs the routes disabled, and with an enable between
       the two writes of a move the second is refused.
     - serious
     - The interface document states the refusal as a change from release
       1.2 in section Register map, section Moving the receive ring and
       section Concurrent requests, and the ring move checks PSLVERR on
       both writes.
     - bench run ``test=ring_window``: for inputs 0 to 3 each, ring writes
       with the route into the local port enabled (refused, RING_PTR
       unchanged), turned to a mesh output and disabled (accepted), and
       the pair with a route enabled between the writes. The random runs
       use cases written by the reference model, which refuses these
       writes.
   * - F4
     - The plan gave the window's start by a write at *c* and *c* + 1 and
       did not derive it from the gap between the last word at the old
       pointer and the first at the new one.
     - minor
     - The specification derives both ends with cycle numbers: the last
       word before an accepted write in *t* is written in *t* - 1 at the
       latest, a head that reaches its buffer's front in *t* - 1 to *t* + 2
       or later finds no route into the local port, and the first word
       after the restart is written in *e* + 3 for a route enabled in
       access cycle *e*.
     - bench run ``test=ring_window``: heads on the west and north inputs
       in *t* - 1, *t*, *t* + 1 and *t* + 2 around a write accepted three
       cycles after a latched frame's tail, discarded or sent east, and the
       ring at the new base
   * - F5
     - A less restrictive alternative would refuse ring writes for a few
       cycles after each ring word with a counter, with no effect on
       software.
     - note
     - Not adopted. The counter needs state on spare scan flip-flops,
       which have no reset and are unknown after reset in the four-state
       check, and more cells. The route term needs no state.
     - none needed
   * - F6
     - The route term reads only bit 2 of OUT, which marks the local port
       only if larger values cannot be enabled.
     - minor
     - A route write with EN = 1 and OUT above 4 is refused, so an enabled
       route has bit 2 set only for the local port. A disabled route may
       hold any OUT and counts for nothing.
     - bench run ``test=ring_window``: routes with OUT 5 to 7 refused, a
       disabled route with OUT 7 and one with OUT 4, with ring writes
       accepted beside them
   * - F7
     - The plan did not list the orderings on which the term relies.
     - note
     - The DMA engine's frames cannot reach the local output, and its
       wormhole packets to its own node are discarded. ``rst_n`` clears
       PROUTE. Both resets are applied after scan. A ring write cut by
       ``presetn`` may lose its PSLVERR, and with a route into the local
       port enabled it was refused either way.
     - bench run ``test=ring_window``: ring writes beside a transmit frame
       and packets to the node itself, ``presetn`` cutting a ring write
       with and without a route into the local port, and ``rst_n`` in
       mid-traffic with the first ring write placed 6, 18, 26 and 38
       cycles after the release
   * - F8
     - The plan gave no edge of each term: the route term alone, a
       disabled route with a frame still latched, a route's OUT changed
       from 4 to another port, a route moved from one input to another
       with a ring write between, and no test that only one term refuses.
     - minor
     - The specification gives the cycle in which each term is alone in
       the window. A route turned to a mesh output counts as disabled. A
       route moved between inputs waits for the latched frame, and so does
       the ring write between.
     - bench run ``test=ring_window``: each term alone refuses a write
       (route enabled with no traffic, HELD[4] before the tail, the output
       register in *d* + 1, the buffer in *d* + 2), a route turned east,
       the route moved from the north to the east input. A copy of the RTL
       without each term in turn fails the run at the write that only
       that term refuses.

Review of release 2.0
=====================

Release 2.0 rebuilds every layer of the tile with the window of release
1.3 in the RTL, and fixes at their causes the items that only new base
layers could fix (rows K1, Q1, Q3 and Q5). One reviewer read the
requirements, the plan and the project as it stood at release 1.3, and
worked the revision through the port budgets, the hold repair and its
trials, the clock shields, the spare cells and the ECO flow that 2.0
keeps. Found sound: the window in the RTL, combinational from registers,
the locked bench, resets, the ``pclk`` and ``clk`` crossing and scan with
the ``pclk`` spares on chain 7, the outline and utilization, the reach
with the x4 pair, IR drop, the reserved tracks and the clock-layer rule,
and a bound of the hold case built in one session.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - failing case
     - severity
     - what was done
     - covered by
   * - H1
     - A register named as the port delays' reference, or a fixed latency,
       drifts from the mean clock arrival once the base layers are built
       again. Sign-off takes the register nearest the mean at each corner,
       within 1% of it (about 2.5 ps at SS), so a named register fails one
       side of the processor and mesh budgets, and one latency cannot sit
       near the mean at both SS and FF.
     - serious
     - The constraints keep the mean-arrival reference that the locked
       budgets require, and no register or latency is named. The own
       check ``port_reference`` prints the pin that the port delays count
       from and its distance from the mean in the bare view at SS and FF,
       the switching case at SS and the hold case at FF, and
       ``port_reference_signoff`` does the same for every mode and corner
       of sign-off.
     - sign-off's port-budget and clock checks; the run records of the
       candidate and the release. Run F9: sign-off took ``clk`` pins
       +0.001 ps (FF and TT) and -0.000 ps (SS) from the mean, ``pclk``
       pins +0.005 ps to +0.050 ps; the bare and loaded views took ``clk``
       pins within 0.001 ps of their own mean, each a different register.
   * - H2
     - Hold buffers at most half of release 1.2's contradicts run T6,
       where 220 buffers left the hold case 4.5 ps short and a 10 ps margin
       left bare hold 2.4 ps short, since the stage's own rerouting moved
       ends by about 12 ps. The repair also gave port paths the
       reconvergence credit that the loaded view takes back, so mesh inputs
       ended short in the hold case and pulled down the seam sum.
     - serious
     - The repairs after the shields change cells only. Each of three
       hold rounds bounds the hold case in its session beside the bare
       fast corner, its new nets are routed with every other wire held,
       the loaded view is extracted again, and the next round repairs the
       ends still short. Hold is repaired only at ends that miss the
       margin, in every stage from placement on. One session writes the ``-max``
       and ``-min`` port delays, the ``-min`` ones lowered by each port's
       credit, and each hold round checks every link's seam sum and stops
       the flow on a short one. The margin of 3 ps is one figure in the
       flow's settings with its reason. It covers the median movement of
       the rerouted ends, not the worst (row G1).
     - run F9: 1,124 hold buffers in the routed design against a limit
       of 1,176, hold at FF +4.2 ps by sign-off in both modes, hold case
       +3.0 ps, seam margin +22.4 ps at the closest link; the repair report
       per round in the run records
   * - H3
     - "No clock net rerouted" fails on leaf nets, which move whenever
       padding and legalisation move a register. In release 1.2 the hold
       stage held the clock and the re-shielding still added 1,034 pieces,
       so holding the drivers was not shown to keep the wires.
     - moderate
     - The target is on the nets above the leaf level. The own check
       ``clock_shapes`` compares their wire runs, merged along each track,
       their vias and patches and their drivers between the checkpoint
       where the shields are laid and every later database, and fails on
       any change. The own check ``clock_shields`` gives per stage the
       shield pieces added and those left out with their cause. The held
       routing never frees an upper clock net and keeps the tracks beside
       its runs free, so no such net needs to be given to the router.
     - planted fault ``clock_wire_moved``, caught in run R7; run F9: 0 of 109 upper clock
       nets changed over six databases (11,408 shapes). The loaded view's
       spread, 5.5 ps median and 16.5 ps at most, misses 1.1's 4.4 ps and
       14.2 ps and is listed (row K1).
   * - H4
     - A spare clock gate cannot be taken into use by an ECO that keeps the
       clock tree frozen, and a reach of 25 um means nothing for cells that
       only every fourth group (clock gates) or two groups (``pclk``
       flip-flops) hold.
     - moderate
     - No spare clock gate; the integration notes list a new gate among
       what the spares cannot serve. The spare report holds every cell
       type that each group carries, the x4 pair included, to 25 um, and
       reports the ``pclk`` flip-flops' reach from the 78 ``pclk``
       registers without a limit.
     - the spare report with its planted faults ``spare_group_removed``,
       ``pclk_spare_on_clk`` and ``pclk_spare_off_its_chain``, each caught
       in run R7; run F9: worst reach 22.92 um (INVx4), ``pclk`` flip-flops
       6.59 um at the median and 36.05 um at most from a ``pclk`` register
   * - H5
     - The ECO flow was declared ready for 2.0 but never run there. Its
       list of nets not to tap named release 1.2's nets, and only 1.2's
       per-layer digest existed, so a later ECO could not show that its
       start equals the base layers of 2.0.
     - moderate
     - The ECO takes its start, its patches and its list of nets not to
       tap as make variables, the list empty by default. ``make signoff``
       runs it once with no patch on the routed layout, and the own checks
       ``eco_checks`` compare every component, pin and net with the start
       and every GDS layer with the digest of release 2.0 committed beside
       the documents.
     - planted faults ``eco_cell_moved`` and ``eco_shape_on_m6``, caught
       in run R7; run F9: 119,744 components, 1,276 pins and 38,202 nets equal to the
       start, 44 of 44 layers equal to the digest

Review of release 2.0's flow
============================

A reviewer who saw only the requirements and the plan reviewed how the
flow of release 2.0 implements it: guards on the tracks beside each
reserved M7 track with the tree's upper nets routed first, repairs after
the shields that change cells only and route the changed nets with every
other wire held, hold repaired only at ends that miss the margin in three
rounds, port delays written by one session, and the count of hold
buffers. Found sound: the M7 guard, which put the clock wires midway
between reserved tracks (spread 3.1 ps median, 11.3 ps at most), with M6
left unguarded, routing the upper clock nets first, cells-only repairs
with the clock held, routing only the changed nets, the bound of the hold
case, and repairing only the ends that miss, with a check on the finished
layout. The guard was not kept, since the tree's wires detoured round it
to a skew of 96.5 ps against 80 ps (trial T8e), so the flow of release 2.0
routes with no guard track.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - failing case
     - severity
     - answer
     - covered by
   * - G1
     - The 3 ps margin is below the measured movement of rerouted ends
       (5.0 ps and 6.9 ps at worst). Nothing measures or repairs the
       movement that the third round's own routing causes, only repaired
       ends are measured, and an end near 0 that was not repaired can go
       negative when a neighbour net is freed. The same holds for setup at
       the array corner.
     - serious
     - Open in part. Each round measures, against the estimate of the
       stage before, every end that had at most 13 ps of hold slack there
       at the fast corner or in the hold case, repaired or not. The last round's own movement is
       repaired by no later round, but the finished layout is extracted
       again and timed with no repair, bare and in the hold case at FF in
       both modes and in the switching case at SS, by the loaded view's
       own check, and bare by sign-off, and each fails on any negative
       end. The margin stays at 3 ps, below the worst movement, because
       the median movement is 0.0 ps and a margin at the worst would
       repair every end below it. The rounds take up the rest. The flow
       runs a fixed four rounds, and does not itself stop on a negative
       end or repeat until a pass with no repair is clean. With three
       rounds, the third round's routing took the loaded view's
       switching setup of the 1.0 GHz layout from +3.1 ps as estimated
       to -7.3 ps (run F11), which the own check caught; the fourth round
       was added for it.
     - repair report per round (run F9: worst movement 4.0, 12.5 and
       7.3 ps in the three rounds, 99% of the ends within 2.2, 6.6 and
       4.9 ps, median 0.0 ps; hold case -0.9 ps before the third round and
       +3.0 ps on the finished layout, bare +3.6 ps, switching setup
       +10.9 ps); run F11 (switching setup -7.3 ps after three rounds,
       +13.4 ps after a fourth); own check ``array_wire_timing``;
       sign-off slack
   * - G2
     - Nets turned into special wiring for the held routing and merged
       back could stay special or come back altered, so that extraction
       skips them, or the clock shape comparison flags a change that is
       not one or misses one that is.
     - moderate
     - Answered in part. The other nets become special wiring only in the
       routing session's own scratch database, which is thrown away. The
       merge copies only the listed nets' wiring into the repaired
       database, whose other nets keep the wiring of the stage before, and
       stops the flow on a listed net with pins and no wiring. The clock
       shape check reads both net sections, merges wire runs along each
       track before it compares them, and prints any upper clock net that
       carries special or fixed wiring. Not done: a check at each stage
       that fails on a signal net with special wiring, and a count of
       unannotated nets in each stage's extraction.
     - run F9: the finished DEF holds two special nets, VDD and VSS;
       sign-off's parasitics check finds no net without parasitics (0 of
       38,179 at SS, TT and FF); own check ``clock_shapes``
   * - G3
     - Legalisation in the repair session must set the padding rule again.
       A new cell under the M1 to M3 wiring of an upper clock net cannot be
       mended, since that net is never routed again, and the plan did not
       say what happens after six passes.
     - moderate
     - The repair session sets the padding rule again before it legalises,
       with every standing cell locked so that only new and resized cells
       move. A signal net with M1 or M2 wire within 0.1 um of a changed
       cell's pin is freed and routed again; a clock net never is. New
       cells are not kept clear of upper clock wiring. A violation left by
       the held routing is found by the merge's rule check and the nets
       beside it, upper clock nets excepted, are routed again, up to five
       more passes. The sixth mends in place with every net as wired, and
       any violation left then stops the flow with its count. The clock
       shape check shows whether that mend moved a clock wire.
     - run F9: every repair stage ended with no violation (4, 6, 5, 2
       and 1 passes), 0 of 109 upper clock nets changed, sign-off routing
       0 violations and 0 shorts, DRC 0; the padding report of
       ``make layer_report``
   * - G4
     - The spread was measured where the shields are laid, but the target
       is on the final database. Pin windows and freed nets let signal
       wire move next to clock wire later.
     - moderate
     - Open in part. The spread against the target is measured on the
       finished layout by the loaded view's own check, and missed (row
       K1). No upper clock wire changes after the shields, so its spread
       at each stage would be that of the shield checkpoint. In the held
       routing every clock wire run of 0.5 um or more has the tracks beside
       it obstructed, except within 0.3 um of a listed pin. Not done: a
       spread report per stage, and a report of signal wire next to
       unshielded upper clock wire.
     - own check ``array_wire_timing`` (run F9: median 5.5 ps, at most
       16.5 ps); trial T8b, where the shield checkpoint and the finished
       layout gave 5.5 ps and 17.5 ps, and 5.4 ps and 17.5 ps; the pending
       row ``array_wire_clock_spread``
   * - G5
     - About 536 um of M6 clock wire beside a reserved track can be
       shielded on one side only. The shield step must never draw on a
       reserved track, and must report such wire as left out with its
       cause.
     - moderate
     - Answered. The shield step never takes a reserved track (every
       fourth track is no candidate), and prints per stage the length left
       out by cause: already shielded, no free track, pieces under 1 um,
       pieces that cross no strap, and ties blocked by a cut. The own
       check ``clock_shields`` tabulates it per stage.
     - reserved-track check of ``make layer_report``; run F9: no upper
       clock wire on a track next to a reserved one (0 um at 0.032 um from
       a stand-in wire), 1,648 um on M6 and 1,855 um on M7 two tracks
       from one; at the shield checkpoint 905 pieces laid and 395 pieces
       (775 um) that cross no strap, 133 um with no free track and 34
       pieces under 1 um left out
   * - G6
     - Signal use of M7 fell from 13% to 1.3% under the guard, and repair
       routing on M2 to M5 puts long nets on lower layers.
     - moderate
     - No guard in release 2.0: on M6 and M7 it left 388 shorts (trial
       T8c), and on M7 alone the skew rose to 96.5 ps (trial T8e). The held
       routing uses M2 to M7, since on M2 to M5 the repaired nets turned an
       estimated +31.9 ps (slow) and +22.6 ps (array corner) into -37.4 ps
       and -92.0 ps once routed (trial T8f). Not done: layer use and
       overflow per stage, and the delay change of rerouted nets that lost
       M6 or M7 wire.
     - setup on the finished layout (run F9: +39.3 ps at SS by
       sign-off, +10.9 ps in the switching case); sign-off's wire length
       per layer (M6 43,882 um and M7 21,507 um of 485,072 um)
   * - G7
     - Port delays written once and used in every round keep one reference
       pin while the mean moves (row H1). The seam sums are not checked in
       the session, and the 10 ps on the maximum port delays has no stated
       reason.
     - moderate
     - Open in part. One session writes the maximum and minimum delays
       from the loaded view of the first repair after the shields, and
       the array repair and the three hold rounds all read them, so their
       reference pin stays that session's. Each hold round checks every
       link's seam sum in its session and stops the flow on a short one.
       The 10 ps has its reason in the session and in the specification
       (section Array wiring over the tile): the clock arrivals rise by
       about 3 ps and the reference pin moves by about 1 ps as sinks are
       repaired, and the rerouted nets carry no loaded parasitics until
       the next extraction. Not done: port delays written again in each
       round.
     - run F9: smallest seam margin in a round's session 27.0 ps, on
       the finished layout 22.4 ps; the pins and distances in the run
       records (row H1)
   * - G8
     - Counting only the buffers added after the shields hides buffers
       moved into the earlier repairs. The total in the routed design is
       the figure to hold against 1,176, counted by insertion name rather
       than cell type, and the same count should be run on release 1.2.
     - moderate
     - Answered in part. The repair report counts every hold buffer of
       the routed DEF by its instance name, whichever stage inserted it,
       and that total is held against 1,176. Buffers of the setup repairs
       have other names and are not counted. Release 1.2's 2,353 counts
       its hold stage alone (run T6), so the limit is stricter than half
       of 1.2's total. Not done: the same count on release 1.2's routed
       DEF.
     - own check ``repair_report`` (run F9: 1,124 in all, 311 of them
       before routing and 813 after the shields; trial T8a, the stages of
       release 1.3 on the design of 2.0: 4,681)
   * - G9
     - The margins mean something only if the repair sessions apply
       sign-off's derates, uncertainty and reconvergence credit.
     - minor
     - Answered in part. Every repair session reads the functional
       constraints itself, so the derates (5% on cells and wires, 10% on
       the SRAM), the uncertainty (30 ps setup, 8 ps hold) and the
       mean-arrival reference are those that sign-off reads. The sessions
       do not print these settings.
     - run F9: the last round estimated +24.2 ps setup at SS and +4.7 ps
       hold at FF, the loaded view's bare case measured +22.0 ps and
       +3.6 ps on the finished layout, and sign-off +39.3 ps and +4.2 ps

Review of the 1.1 GHz grade
===========================

Release 2.1 adds a grade of release 2.0 at a ``clk`` period of 909 ps. Two
reviewers, each alone, read the requirements, the plan, the grade's draft
limits and the project as it stood at release 2.0, and worked the grade
through the port budgets, the reset and scan ports, the bench and the
workload's power, the seam report, the flow's settings and the metal-change
flow. Found sound: the mesh budgets as a share of the period (the seam's
setup overlap of 121 ps is far above the 22.4 ps that hold allows), the SRAM
paths, the insertion and port-register spread, the seam's hold allowance,
mode ``shift``, APB and the latencies, none of which depend on the period.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - failing case
     - severity
     - what was done
     - covered by
   * - J1
     - A share of the port's clock for every other port in ``func`` asks
       for 4 ns of input delay on ``presetn``, ``scan_in[7]`` and
       ``scan_out[7]``, which are timed on ``pclk``. That breaks the reset's
       bound of one ``clk`` period, and no constraint file meets both. It
       would also cut ``rst_n`` and the ``clk`` scan ports to 364 ps unstated.
     - serious
     - Resets and scan ports keep 400 ps in ``func``. Only the processor
       and mesh ports were to take shares, and J7 keeps the processor at
       400 ps. CI runs the grade's early check on its synthesized netlist.
     - sign-off's constraint checks of ``dmr_node_1100`` (run T9b: sdc,
       constrained and exceptions passed); CI step ``early_1100``
   * - J2
     - Release 2.0's power bound (below 64.64 mW) cannot hold at 909 ps,
       since dynamic power grows with the clock, and the IR drop assumed
       3 mW per SRAM, a 1.0 GHz figure.
     - serious
     - The grade is bound by the workload's energy, at most 3% above
       2.0's 261.3 nJ (269.1 nJ), as a goal of its sign-off configuration.
       Its limits take 3.3 mW per SRAM. Area and hold buffers are reported
       against 2.0.
     - sign-off's goals, power and IR checks of ``dmr_node_1100`` (run
       T9b: 268.75 nJ, 69.52 mW, IR drop 1.18%)
   * - J3
     - Sign-off runs the bench at the first period of the design file, so
       the workload would run at 1.0 ns against constraints of 909 ps, and
       the power check, which needs the two within 1%, fails.
     - moderate
     - The grade's workload for power names ``+period_ns=0.909`` ahead of
       the period that sign-off adds, so it runs at 910 ps, and the power
       check confirms the period in its report.
     - sign-off's power check of ``dmr_node_1100`` (run T9b: clk at
       0.91 ns against 0.909 ns, passed)
   * - J4
     - The metal-change flow was planned on the 1.0 GHz grade only. The
       grade has its own placement and net names, and one committed digest
       would be overwritten by the grade's.
     - moderate
     - ``make signoff`` runs the ECO with no patch on both grades, each
       against its own per-layer GDS digest (release 2.0's for 1.0 GHz,
       the grade's written at 2.1).
     - ``make signoff`` (trial T9b: no change, 44 of 44 layers equal)
   * - J5
     - The seam report fixed the overlap of the mesh budgets at 130 ps. At
       909 ps it is 2 x 500 - 909 + 30 = 121 ps, so the report would
       promise 9 ps of early receiving clock that the grade lacks.
     - minor
     - The seam report derives the overlap from the constraints as read
       (period, both mesh delays, setup uncertainty) and prints it. The
       specification gives each grade's figure (section Speed grades).
     - own check ``seam_report`` on both grades
   * - J6
     - With the grade's period in the design file, every bench run,
       gate simulation and mutant runs at 910 ps. The ring tests plan each
       APB access from a ratio of ``clk`` to ``pclk`` cycles measured
       once, and ``test=ring_window`` fails one cycle off its plan.
     - serious
     - The grade's bench, gate simulation and mutants run at the 1.0 ns
       of the design file (cycle-based and zero-delay, so the same), and
       only the power workload runs at 910 ps. The fixed ratio is the
       bench's listed limitation (specification, section Speed grades).
     - the simulator at ``+period_ns=0.909``: ``test=ring_window`` fails
       (access in cycle 15006, planned for 15005), the workload passes;
       sign-off's bench of ``dmr_node_1100``
   * - J7
     - A processor budget scaled to 364 ps would leave the tile up to 36 ps
       short at integration, since the processor's wires over the array do
       not shrink with the period.
     - serious
     - The processor ports keep 400 ps. Only the mesh links take a share.
     - sign-off's constraint and slack checks of ``dmr_node_1100``
   * - J8
     - A net weight or threshold-voltage step added to the shared scripts
       changes the 1.0 GHz layout, which must stay equal to 2.0's digest,
       and the default thread count (4) was not the release's (12).
     - moderate
     - Each lever of the grade is a named setting whose default reproduces
       2.0, set in the grade's own settings file. The one used is the
       electrical repair in the hold rounds. The flow's thread count is
       pinned at 12.
     - the 1.0 GHz rebuild of run T9 at the default settings: GDS and DEF
       byte for byte those of release 2.0


Review of the compact derivative
================================

Release 2.2 adds ``dmr_node_compact``, release 2.0's function in a square of
at most 24,920 um² at 1.0 GHz. A reviewer who saw only the requirements and
the plan worked the derivative through the spare grid, the floorplan check,
the power target, the make parameter and the list of figures. The rows are
the review's findings; what was done and the runs that cover each are this
project's.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - failing case
     - severity
     - what was done
     - covered by
   * - N1
     - The spare grid takes floor(core / 20 um) steps and keeps the points
       whose indices sum to an even number. 2.0's core of 163.67 um gives 8
       steps and a group near every corner. The compact cores (150.88 um at
       153.60 um, 154.71 um at 157.44 um) give 7 steps, so two corners get
       no group, and a site stands 30.6 um (153.60) or 34.6 um (157.44) from
       the nearest group centre, against 25 um.
     - serious
     - The spare pitch is a setting of the derivative, chosen so that the
       core holds an even number of pitches: 18.0 um gives 8 steps and a
       group on every corner at each side tried (specification, section
       Compact derivative). 2.0's default stays 20 um.
     - own check ``spare_report`` on the compact layouts (run T10:
       every type within 22.38 um at 153.60 um, 23.19 um at 154.88 um,
       23.73 um at 156.16 um and 24.81 um at 157.44 um)
   * - N2
     - The floorplan check holds utilization to 46% ± 4% from the flow's
       settings. The compact is 53.4% (157.44) to 56.2% (153.60) at 2.0's
       placement, so the check, and the planted fault that needs a clean copy
       to pass, fail at every allowed side.
     - serious
     - The outline is set by the SoC's die goal. The derivative's side and
       utilization target stand in its own settings file, and the floorplan
       check reads them after the flow's settings, with a new item on the
       square outline of the settings' side. Given 2.0's settings, the check
       fails the compact placement on outline and utilization.
     - CI steps ``floorplan_compact`` and ``early_compact``; the planted
       fault ``array_pin_off_track`` of ``dmr_node_compact``, not yet run
       (faults are planted at a release)
   * - N3
     - The power target (at most 64.08 mW) was in no configuration, so a
       compact at 66 mW would still pass sign-off.
     - moderate
     - A goal on ``power_mw`` at most 64.08 in the derivative's sign-off
       configuration.
     - sign-off's goals of ``dmr_node_compact`` (trial T10a: 64.176 mW,
       failed); the power figure of every later trial is compared with it
       in run T10
   * - N4
     - Choosing the derivative through the speed grade's parameter runs the
       grade's comparison with 2.0's abstract, which must fail on the new
       outline and every moved pin, and copying the grade's configuration
       carries its moved-pin fault and its rebuilt 2.0 pin order.
     - moderate
     - ``make DERIVATIVE=compact`` selects it, at the 1.0 GHz grade only.
       Its own checks run the abstract check on its own LEF and no
       comparison; its configuration rebuilds its own pin order and spare
       list and plants only the faults of ``dmr_node``.
     - ``make DERIVATIVE=compact handoff`` and own checks (trials T10a,
       T10b and T10s: abstract check passed); the pin order and spare list
       committed from trial T10s, which the rebuilt-view check of the
       record run will compare
   * - N5
     - The plan kept every target of 2.0 and then listed insertion, skew,
       SLVT, IR drop, the seam and the loaded view as reported "with no
       limit".
     - minor
     - Those keep their limits and are reported against 2.0 beside them;
       only cell area, hold buffers, instances, wire length and overflow at
       global route have no limit.
     - the trial record of run T10 and the README's table of targets
