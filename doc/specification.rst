========================
dmr_node specification
========================

The data-memory router node is one tile of the baseband array's 4x4 mesh.
It holds 16 KB of sample memory in eight SRAM banks, serves the four
processors around it through a 6x8 bank crossbar, and relays packets to its
four neighbours through a five-port router with persistent routes. A DMA
engine moves blocks between the banks and the router's local port, and an
APB slave gives software its registers. The node is built flat on ASAP7,
as level ``dmr_node`` at 1.0 GHz at the slow corner and as level
``dmr_node_1100`` at 1.1 GHz (section Speed grades).

The relay by a header's destination and the descriptor-driven copy between
memory and link follow the communicator described in "Low-Power and
High-Performance Communication Mechanism for Dependable Embedded Systems"
(published in Japanese), section 5.2. Ports, link format and registers are given in the interface
document, which this specification does not repeat.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - unit
     - count
     - contents
   * - processor port
     - 4
     - Two-entry request queue with registered ready, bank decode at
       capture, response register.
   * - bank
     - 8
     - One 256x64 SRAM behind the ``sram_256x64`` wrapper, arbiter, input
       select and read-data register.
   * - bank crossbar
     - 1
     - Request distribution from six requesters to eight banks, response
       select back to the five readers.
   * - router
     - 1
     - Five input units, output arbiters with wormhole locks and persistent
       priority, 5x5 crossbar, output registers, credit counters.
   * - DMA engine
     - 1
     - Transmit channel with a four-entry descriptor queue, receive channel
       with one context and a six-flit buffer per class, receive ring,
       four-entry status queue.
   * - APB bridge and register file
     - 1
     - APB3 slave on ``pclk``, toggle handshake into ``clk``, register
       file on ``clk``.

Requesters are numbered 0 to 5: the processor ports ``n``, ``e``, ``s``,
``w``, then the DMA read port and the DMA write port. Bank *b* holds the
words whose address bits [2:0] equal *b*, at row [10:3]. Router ports are
numbered 0 to 4: ``n``, ``e``, ``s``, ``w`` and local.

Pipelines
=========

Latency is counted from the edge at which the outside register launches a
request or flit to the edge at which the outside register captures the
result. No stage can be added to either pipeline below.

Load pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge or cycle
     - action
   * - edge 0
     - The processor launches the request.
   * - edge 1
     - The port queue captures it, with the bank decoded one-hot.
   * - cycle 1
     - Bank arbitration and the select into the SRAM inputs. The grant
       returns to the port queue, which pops the request and sets next
       cycle's ready.
   * - edge 2
     - The SRAM captures address, data and enables.
   * - edge 3
     - The bank's read-data register, between the pair and the centre,
       captures the read data.
   * - cycle 3
     - The response select, driven by the port's record of the bank it was
       granted.
   * - edge 4
     - The port's response register captures the data and drives
       ``proc_X_rsp_*``.
   * - edge 5
     - The processor captures the data.

Every granted access has the same latency, and a port issues in order, so
responses leave in request order.

Router pipeline
---------------

The router has two stages. The first edge writes the flit into an input
unit, and the second captures it in an output register. Every input buffer
keeps its oldest flit in a head register, and the X-then-Y route of a
wormhole head is computed as the flit is written and stored beside it.
Cycle 1 therefore holds only the class select, output arbitration, the
crossbar and the wires across the die. A buffer read and route compute in
the same cycle was estimated at about 120 ps over the period at RVT.

A persistent flit crosses the node in 3 cycles whenever its output holds a
persistent credit:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge or cycle
     - action
   * - edge 0
     - The upstream node launches the flit.
   * - edge 1
     - The input's persistent buffer captures it.
   * - cycle 1
     - The flit takes the input's latched route, is chosen by its input
       over any wormhole flit, wins its output by priority and passes the
       crossbar.
   * - edge 2
     - The output register captures it.
   * - edge 3
     - The downstream node captures it.

A wormhole flit takes the same two stages, with its output chosen by the
stored route of its packet's head and held from head to tail.

Bank crossbar
=============

Requests come straight from requester registers, which are the port queue
heads and the DMA engine's read and write registers. Each bank has an
arbiter that grants one requester per cycle. The DMA write port is granted
whenever it asks. The other five requesters share the bank in round robin,
with the pointer moving past each winner. The grant returns in the same
cycle, so the requester pops its request at edge 2. A grant enables the
SRAM, and chip enable stays low in every cycle without a grant.

The DMA write port goes first because it drains the mesh. The receive
channel then writes one word per cycle whatever the processors do, and no
persistent stream backs up into the mesh because of a bank conflict.

With requests spread across the banks, six accesses complete per cycle.
Wormhole packets spend one flit in 33 on a head, so only headerless
persistent frames let both DMA ports run one access per cycle. The figure
is measured with a persistent frame leaving through the transmit channel,
another arriving into the receive channel, and the four processors on the
remaining banks.

Worst wait for a bank
---------------------

A request at the head of its queue competes at its bank with at most four
other round-robin requesters (the other three processors and the DMA read
port), and each of them can win at most once before it. The wait is
therefore set by how densely the DMA write port can hit one bank.

* RING_SIZE must be a non-zero multiple of 8, so the ring pointer visits the
  banks in turn, also where it returns to the base. A persistent frame
  writes a given bank at most once in 8 words.
* Successive payload words of one packet go to successive addresses and so
  to different banks, and consecutive packets are separated by a head flit,
  which writes nothing.
* The local output delivers at most one flit per cycle, and the receive
  channel writes in arrival order without stalling.
* A write to RING_BASE or RING_SIZE moves the ring pointer to the base.
  The last ring word before the restart and the first after it are at
  least 8 cycles apart, as derived below.

The densest stream into one bank is back-to-back one-word packets to one
word, which write that bank every second cycle. A persistent word for the
same bank can fall next to one of those payload words, which adds one more
write. The waiting request then sees, at worst, the cycles
W W R W R W R W R W G, where W is a DMA write to its bank, R a grant to
another requester and G its own grant.

**A request at the head of its queue waits at most 10 cycles for its bank,
so a load into an empty queue takes at most 15 cycles.** A request queued
behind another also waits for that one's grant, so a load takes at most 5
cycles plus 10 for each request in or ahead of it in the queue, which is 25
cycles for the second of two. The same 10-cycle wait holds for the DMA read
port. Without the rule on RING_SIZE, a ring of one word would write one
bank in every cycle of a frame and starve it for as long as the frame
lasts.

In release 1.2 and earlier the spacing at a restart rests on a software
rule, that RING_BASE and RING_SIZE are written only while no persistent
frame is arriving at the local port. A write during a frame moves the pointer
between two of its words and can put two ring words for one bank back to
back. A write between two frames can put the next frame's first word on
the bank of the last one four cycles later, and a request then waits 11
cycles (design review, row E6).

From release 1.3 the hardware keeps the spacing, and the 10-cycle bound
holds without a software rule. A ring write is accepted only in an access
cycle *t* in which no route of inputs 0 to 3 into the local port is enabled
and nothing of a frame is left on its way into the ring (section Refused
ring writes). The last word before the restart is written in cycle *t* - 1
at the latest. After *t* a head can leave for the local port only once a
register write has enabled such a route again, in some access cycle *e*.
The route is in force from edge *e* + 1, the head leaves in cycle *e* + 1
at the earliest, and its word is written in *e* + 3. Two accesses through
the APB bridge are at least 59 ``clk`` cycles apart, so *e* is at least
*t* + 59 and the words on either side of the restart are at least 63
cycles apart. The bench run ``test=ring_window`` makes the ring write in
the first cycle that accepts it after a frame whose last word falls on
bank 0, enables the route at the fastest APB rate, and lets a frame that
waited upstream write its first word on bank 0 at the new base (figure
``ring_enable_wait_cycles``).

The spacing of two accesses follows from the toggle handshake (section APB
bridge and register file). Let an access start at ``pclk`` edge *P*, where
``req_phase`` toggles. The acknowledge comes back through the two stages of
its ``sync_cell`` at *P* + 1 and *P* + 2, the ready is registered at
*P* + 3, and the master ends the access at *P* + 4. The next setup phase is
seen at *P* + 5 and the next access starts at *P* + 6, 60 ns later at
100 MHz. The ``clk`` side performs an access in the cycle that begins at
the second ``clk`` edge after its start edge, or at the third when the
first synchronizer stage resolves late, so two accesses performed in
``clk`` are at least 60 - 1 = 59 cycles apart at 1.0 GHz. The 8-cycle gap
at a restart needs the accesses only 4 cycles apart, so the bound holds for
any ``clk`` at least as fast as ``pclk``.

Router
======

Input units
-----------

Each input unit holds a wormhole buffer of ``WH_DEPTH`` flits (16 by
default, legal from 8 to 16, see section Size) and a persistent buffer of
6 flits, each counted with its head register. The write side computes the X-then-Y route
of a packet from its first flit, using the destination in its data and the
node's coordinates, and stores that route with every flit of the packet.
The first flit written after a tail, or after reset, is taken as a head
whatever its head bit, and a head bit inside a packet is ignored. Frames
are delimited the same way in the persistent buffer.

Each input offers the crossbar its persistent head whenever that flit can
leave (route latched or taken at the head, route enabled, and a persistent
credit at that output), and its wormhole head otherwise. A blocked wormhole
packet therefore never delays a persistent flit on the same input.

A frame's head reads PROUTE\_\ *i* in the cycle it leaves its buffer, and
the route is latched at that edge and held until the tail. A head that
meets a disabled route starts a discard instead. A head still waiting in
the buffer takes whatever route is enabled when it leaves. The latched
routes drive the ``held_outputs`` vector (register HELD). The register file
checks a route write against the routes and latches of the same cycle, so a
head that leaves and a conflicting write in one cycle cannot both succeed.
The write is refused by the one-route-per-output rule in that cycle and by
the held rule from the next. The router does not arbitrate between
persistent requests for one output, since these rules allow only one.

Discards happen at the buffer head. A wormhole head whose route is its own
input port is discarded with the rest of its packet, and a frame whose head
meets a disabled route is discarded up to its tail. The discarded flits
leave the buffer at one per cycle and return their credits. At most one
packet discard and one frame discard start per cycle over the five inputs,
taken in round robin, so the one-cycle pulses ``wrong_way_drop`` and
``frame_drop`` count every discard. Discards do not depend on ENABLE, which
makes no difference, because no flit arrives before credits are returned.

Outputs
-------

Each output grants one flit per cycle in this order:

#. a persistent flit, which always wins, since the route rules allow at most
   one input to hold an output,
#. the wormhole input that holds the output's lock,
#. otherwise the wormhole heads routed to it, in round robin.

A wormhole output is locked from the head that wins it to the tail. A
persistent flit never changes a lock. An output sends only while the router
is enabled and it holds a credit of the flit's class.

A full-rate persistent stream holds off a locked wormhole packet for as
long as it lasts. Nothing in hardware limits this, because persistent
routes must take priority. The packet completes once the stream ends.

Credits
-------

Credit counters start at zero. When ENABLE is set, every input returns its
depth, one credit per cycle on each class bit, then one credit for each flit
that leaves. A neighbour still in reset, a disabled node and an unconnected
link (credit input tied low) are therefore never sent to. Credit inputs are
counted at all times, also while the node is disabled. ENABLE is cleared
only by a ``clk`` reset, so the initial credits are returned exactly once
per reset and never doubled.

The returned credit is captured directly in the upstream counter. On a mesh
link the loop is:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - action
   * - 0
     - The upstream output register launches a flit and spends a credit.
   * - 1
     - The downstream input captures the flit.
   * - 2
     - The flit leaves for the output register, its slot is free and the
       credit register is set.
   * - 3
     - The upstream counter captures the credit.
   * - 4
     - The next flit is launched on it.

The round trip is 4 cycles, so 4 credits keep one flit per cycle moving.
A wormhole depth of 16 leaves 12 spare to absorb output contention, and the
smallest legal depth of 8 still leaves 4. The persistent depth of 6 leaves
2 spare.

The loop through the local input is longer. The DMA engine spends a credit
when it loads its read issue register (edge 1 of the read). The SRAM
captures at edge 2, the bank register at edge 3 and the DMA output register
launches the flit at edge 4. The local input captures it at edge 5, and at
edge 6 the flit leaves and the credit register is set. The DMA engine
spends a credit in the cycle it arrives, so the next issue is loaded at
edge 7. The local loop is 6 cycles. A wormhole depth of 16 covers it with
10 spare, and the persistent depth of 6 covers it exactly, with no spare.
Any register added to this loop lowers the transmit channel's persistent
rate below one flit per cycle.

The loop from the local output into the receive buffer matches a mesh link.
The output register launches at edge 0, the buffer captures at edge 1 and
writes the word out in cycle 1, the credit register is set at edge 2 and the
router's counter captures at edge 3. Six flits per class cover these 4
cycles with 2 spare.

Packets and frames
==================

A wormhole packet is a head flit and 1 to 32 payload flits, the last marked
as tail. The head carries destination and source node, the destination
word address and the payload length. The router uses only the destination
and the sideband. The length and the address are for the receiving DMA
engine.

A persistent frame has no header. It runs from a head flit to a tail flit,
all of them payload, and a one-flit frame carries both marks. Its path is
set over APB, one route for each input, and each node latches the route at
the frame's head. A route write that names an output held by another
input's frame is refused, so two frames never mix on one output.

Sideband bits, head fields and the route rules are given in the interface
document, sections Link protocol and Route writes.

DMA engine
==========

Transmit
--------

APB pushes descriptors (class, source word address, length from 1 to 2048
words, destination node, destination word address, tag) into a four-entry
queue. The channel takes one descriptor at a time. A class 0 block leaves
as wormhole packets of at most 32 words, and each head carries the
destination address of its own first word. A block of 40 words, for
example, leaves as a 32-word packet and an 8-word packet whose head
addresses the destination plus 32. A class 1 block leaves as one persistent
frame. Every flit
carries the descriptor's tag, and addresses wrap at the end of memory.

A read is issued only with a credit of the block's class at the local
input. A head flit takes its own slot in the read pipeline beside the
reads, so it reaches the local input in its place between the payload
words and never overtakes read data. Flits reach the router from the DMA
output register at edge 4 of their slot. A head takes the node's
coordinates from NODE as it enters the output register, so it carries
those in force when it is sent.

Receive
-------

The receive channel keeps one context and a six-flit buffer for each class,
so a persistent flit that wins the local output in the middle of a packet
goes to the ring and does not shift the packet's words. The buffers drain
one flit per cycle, persistent first, through the write port, which wins
every bank. Wormhole payload is written from the head's address upwards,
wrapping at the end of memory. Persistent payload is written at the ring
pointer, which runs through [RING_BASE, RING_BASE + RING_SIZE) and wraps at
the end of memory as well.

At each tail the channel pushes a record (class, source for packets, tag,
words received, error) into a four-entry status queue, which APB reads and
pops. A packet whose tail disagrees with its length is written as received
and flagged. A push to a full queue drops the record and sets the sticky
overflow flag. Credits for the local output follow the rule of every
input, six per class once the router is enabled and then one per freed
slot.

Refused ring writes
-------------------

From release 1.3 a write to RING_BASE or RING_SIZE is refused with PSLVERR
in every cycle in which a persistent frame can be on its way into the ring.
Both registers, the ring pointer and the restart pulse are then left as
they were. The window (``ring_window``, formed at the top level and read by
the register file) is the OR of four terms, each a register or decoded
from registers:

* an enabled route of inputs 0 to 3 into the local port
  (``route_into_local``),
* HELD[4], set while the local output is held by a latched frame,
* a persistent flit in the local output register,
* a word in the receive channel's persistent buffer.

The window and its four terms are in the RTL from release 2.0. Release 1.3
made the same refusal as a metal change on the layout of release 1.2, with
its RTL change kept as a patch on that of 1.2. Release 1.3 can still be
built from its own commit.

A route write with EN = 1 and OUT above 4 is refused, so an enabled route
has bit 2 of OUT set only when it leads into the local port, and the first
term is the OR over inputs 0 to 3 of EN and OUT[2]. A disabled route may
hold any OUT and counts for nothing. The local input is left out, because
PROUTE_4 cannot name its own port, and the DMA engine's packets to its own
node are discarded at the local input, so the transmit channel never
writes the ring. The first term depends only on the routes. A ring write
with such a route enabled is refused whether or not a frame is arriving,
and again on every retry, until the route is disabled or turned to a mesh
output. Release 1.2 and earlier accept the write in every one of these
cycles.

A frame's head reads its input's route in the cycle *c* in which it leaves
the input buffer, and the route is latched at edge *c* + 1 (section Input
units). The input holds no latched route before the head, so the head
leaves only on an enabled route, and one that meets a disabled route is
discarded. A latched route into the local port is exactly HELD[4]. After
its route is disabled, the rest of a latched frame still leaves for the
local port, from the input buffer or later from upstream, and HELD[4]
covers it until the tail leaves. A head that still waits in its buffer
takes whatever route is in force when it leaves, so the route term covers
it while it waits, and it is discarded if the route is disabled first.

The cycles below are those of the RTL as built, for a frame into the local
port whose head leaves its input buffer in cycle *c* and whose tail leaves
in cycle *d*, with *d* = *c* for a one-word frame.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - cycle
     - frame
     - window term
   * - up to *c*
     - The route is enabled, and the head wins the local output in *c*.
     - route
   * - *c* + 1
     - The output register holds the head.
     - output register
   * - *c* + 2
     - The persistent buffer holds the head, and its word is written at
       the ring pointer.
     - buffer
   * - *c* + 1 to *d*
     - The route is latched at edge *c* + 1 and held until the tail leaves.
       A one-word frame latches nothing.
     - HELD[4]
   * - *d* + 1
     - The output register holds the tail.
     - output register
   * - *d* + 2
     - The tail's word is written.
     - buffer
   * - *d* + 3
     - Nothing of the frame is left.
     - none

A write accepted in access cycle *t* raises ``ring_restart`` in cycle
*t* + 1, and the pointer moves to RING_BASE at edge *t* + 2. The restart
wins over a word taken in cycle *t* + 1, which is still written at the old
pointer, so the first word written from the new base is taken in cycle
*t* + 2 at the earliest.

The start of the window lies under the route term. The head needs its
route enabled in cycle *c*, so every write up to *c*, and after it until
the route is disabled, is refused. The route is disabled in some access
cycle *u* no earlier than *c*, and the next write comes 59 cycles later at
the earliest (section Worst wait for a bank). A write in *c* + 1, the first
that could split a frame, is therefore always refused. So are writes
beside a one-word frame, whose head is its tail and never sets HELD[4],
and beside frames back to back or with no gap between them (design review,
rows E1 and E3).

The end of the window lies under the frame terms, once the route has been
disabled, or turned to a mesh output, after the head has left. Each of
them can be alone in the window:

* Up to *d*, HELD[4] refuses the write. It is alone while the earlier
  flits have been written and the tail waits, in the buffer or upstream.
* In *d* + 1 the output register holds the tail. It is alone when no flit
  left in *d* - 1.
* In *d* + 2 the buffer holds the tail's word, and no other term is set.
* In *d* + 3 the write is accepted, with the whole frame at the old
  pointer.

Cycle *d* + 2 is one more than the frame needs, because a restart from a
write in that cycle would come after its last word. A head that reaches
the front of its buffer after the tail, in *t* - 1, *t*, *t* + 1 or
*t* + 2 around a write accepted in *t* = *d* + 3, or later before a route
into the local port is enabled again, finds no such route and is
discarded, or leaves for a mesh output. The last word before the restart
is thus written in *t* - 1 at the latest, and the first after it belongs
to a head that leaves after a later route write. Section Worst wait for a
bank takes the bank wait from that gap.

The refusal keeps frames whole but not the two registers together.
RING_BASE and RING_SIZE are separate writes. With every route into the
local port disabled and the last frame written both are accepted, and a
route enabled between them makes the second one refused, so software
checks PSLVERR on both
(interface document, section Moving the receive ring, and design review,
row E2).

``rst_n`` clears every PROUTE register, HELD, the output register and the
receive buffers, so after a ``clk`` reset the window is empty and the first
ring write that the bridge serves is accepted. ``presetn`` leaves the
``clk`` domain and its routes as they are. A ring write cut by a ``pclk``
reset may have been performed before it, and its PSLVERR is then lost
(section ``pclk`` reset), but with a route into the local port enabled it
was refused either way. Both resets are applied after scan (section Scan),
so no route survives from the shifted state.

APB bridge and register file
============================

The bridge carries each APB access into the ``clk`` domain with a toggle
handshake. On the ``pclk`` side, an access starts only if its setup phase
(``apb_psel`` high, ``apb_penable`` low) was seen while that side was out of
reset. The first cycle of its access phase then captures address,
direction and write data in holding registers and toggles ``req_phase``.
The phase crosses into ``clk`` through a ``sync_cell``. In the cycle in
which the synchronized phase differs from ``ack_phase``, and outside either
reset (see section Reset), the ``clk`` side performs one register file
access, captures its read data and error in holding registers, and
``ack_phase`` follows. The acknowledge crosses back, and
when it matches ``req_phase`` the ``pclk`` side ends the access with the
held data and error. An access takes about six ``pclk`` cycles, setup phase
included.

The holding registers have no reset. They are stable whenever their value
is read across the crossing, so they need no synchronizer, and only the two
phases and the two reset states cross through ``sync_cell`` instances.

The register file performs the access combinationally in the access cycle,
applies the refusal rules of the interface document, section Register map,
and sends commands (descriptor push, status pop, ring restart, overflow
clear) as one-cycle pulses in the cycle after the access cycle.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - clock
     - use
   * - ``clk``
     - Everything but the APB side of the bridge. 1.0 GHz in ``func``,
       100 MHz in ``shift``.
   * - ``pclk``
     - APB side of the bridge. 100 MHz in both modes, asynchronous to
       ``clk``.

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` runs ``clk`` at
10 ns and times ``scan_en`` as an input, so that scan entry and exit are
checked. Both clocks must run during reset.

Clock gates stand behind the ``clock_gate`` wrapper, with ``scan_en`` on
the test enable. A gate drives at most about 20 registers, so a 72-bit
buffer entry takes four gates. Every gate's enable is forced on while its
domain is in reset, so registers behind a closed gate still see their
synchronous reset.

Reset
=====

Each domain has a ``reset_sync`` with four stages. Stages 1 and 2 are
cleared asynchronously by the raw reset and released synchronously. They
are the only asynchronous flip-flops in the design and stay out of the scan
chains. Stages 3 and 4 are plain flip-flops. Stage 3 drives ``rst_gate_n``,
which closes the port handshakes, and stage 4 drives ``rst_sync_n``, the
synchronous reset of every control register in the domain. Data storage has
no reset.

Assertion is synchronized as well as release. When the raw reset falls,
stage 2 clears at once. Let *k* be the next rising edge. The handshakes
close just after edge *k*, ``rst_sync_n`` falls after edge *k* + 1, and
every register of the domain resets at edge *k* + 2, all on one edge, so no
SRAM sees a partly reset request. No port accepts a transfer at or after the
edge at which the logic behind it resets.

When the raw reset rises, let *m* be the next rising edge. Stage 2 rises at
edge *m* + 1, the handshakes open after edge *m* + 2 and the logic runs from
edge *m* + 4. A registered ready or credit is still at its reset value of 0
when the gate opens, so a port stays closed until its logic has left reset.
A metastable first stage can add one edge. Each reset must be held for at
least four ``pclk`` cycles with both clocks running.

``clk`` reset
-------------

``rst_n`` resets the whole ``clk`` domain: the register file (so the router
is disabled and every route, descriptor and record is gone), every queue
and buffer and the credit counters. Memory contents survive. A transfer
accepted at or before edge *k* whose work is not finished by edge *k* + 2
may be lost. A queued write may then not be
performed, and a read may get no response. No write is performed in part.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - port
     - during the reset
     - after it
   * - ``proc_X_req_ready``
     - Low from just after edge *k*.
     - High after edge *m* + 4. The first request is accepted at edge
       *m* + 5.
   * - ``proc_X_rsp_valid``
     - Low from edge *k* + 2. Pending responses are lost.
     - Follows accepted reads.
   * - ``mesh_X_in_credit``
     - Low from just after edge *k*. Flits that arrive are lost.
     - No credit until ENABLE is written 1.
   * - ``mesh_X_out_valid``
     - Low from edge *k* + 2. A packet or frame may be cut.
     - No flit until the router is enabled and holds credits.
   * - APB
     - Every access ends with PSLVERR and no effect.
     - Accesses whose access phase begins within three ``pclk`` cycles after
       ``rst_n`` rises may still be refused. Later ones are served.

The ``clk`` side of the bridge has no reset. Its ``ack_phase`` follows the
synchronized request phase in every cycle, also during either reset. When
the two phases differ, an access is performed only while the ``clk`` domain
is out of reset (``rst_gate_n`` and ``rst_sync_n`` both high) and the
synchronized ``pclk`` reset shows the ``pclk`` side running.
A phase adopted in any other cycle performs nothing and sets the held
error, so the access is answered with an error and never replayed after
the reset.

The ``pclk`` side sees the ``clk`` reset through a ``sync_cell``. While
that view shows reset, a new access is refused at once with PSLVERR, and
``req_phase`` is not toggled. An access that is waiting for the ``clk``
side when the reset starts ends either normally, if it was performed before
edge *k*, or with PSLVERR. In both cases the reset then clears the register
file, so nothing of it remains.

Every tile of the array receives the same ``rst_n`` and releases it through
its own synchronizers, so neighbours leave reset up to a cycle apart.
Credits are returned only after ENABLE is written, which takes far longer,
so no credit reaches a node still in reset. A tile must never be reset
alone. Its neighbours would keep the credits they hold for it, and once
enabled it would return its depth again, so a neighbour could hold twice
the depth and overrun the buffer. The link from the reset tile would get
no credits at all, because the neighbour's ENABLE cannot be cleared and its
initial credits are returned only once per reset.

``pclk`` reset
--------------

``presetn`` resets only the APB side of the bridge. Traffic on the
processor ports, the mesh links and the DMA engine continues, and the
register file keeps its contents.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - port
     - during the reset
     - after it
   * - APB
     - ``apb_pready`` low from just after the first ``pclk`` edge after
       ``presetn`` falls.
     - An access phase held through the reset is refused with PSLVERR in
       its first cycle after the bridge leaves reset. An access whose setup
       phase is seen at one of the first five ``pclk`` edges after
       ``presetn`` rises may be refused with PSLVERR, and has no effect.
       Later ones are served.
   * - all others
     - Unaffected.
     - Unaffected.

``presetn`` is expected to reset the APB master as well. ``req_phase``
resets to 0. The ``clk`` side sees the ``pclk`` reset through a
``sync_cell`` and, while it lasts, adopts every request phase without an
access, so the cleared phase is never taken for a new request and nothing
is replayed. An access whose phase had reached the ``clk`` side before the
reset is performed once, and its completion is not signalled. If the
master holds that access through the reset, the bridge refuses it as
described above, because no setup phase was seen out of reset. That
PSLVERR does not show whether the access was performed before the reset.
The adopted phase has come back to the ``pclk`` side before its reset synchronizer
releases it, because the reset lasts at least four ``pclk`` cycles and
the phase needs about two to return. A new access therefore never meets an
acknowledge from before the reset.

Scan
====

The design has full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]`` under ``scan_en``. Chains 0 to 6 hold the ``clk``
registers and chain 7 the ``pclk`` registers, so no chain mixes clocks. The
kit's scan flip-flop has no reset and only an inverted output, so
functional registers use synchronous resets and each chain inverts along
its length. The chains are stitched by location after the first global
placement, and the RTL carries the scan ports with the outputs tied low.

While ``scan_en`` is high the SRAM wrapper holds chip enable low, so
shifting never writes the arrays. Capture cycles can, so memory contents are
undefined after scan. Both resets must be applied before functional use.

Timing budgets
==============

All figures are at the slow corner with 30 ps of setup uncertainty. Port
delays count from the mean clock arrival at the registers inside the
block, not from the ``clk`` pin, so the insertion delay is not taken out of
a port budget (section Clock tree gives the spread around that mean). Cell
figures are estimates from the kit's slow RVT libraries, about 90 ps from
clock to output and 20 ps of setup for a flip-flop. The SRAM model has only
a typical view, so its 218 ps access and 50 ps setup carry a 10% derate
(240 ps and 55 ps) and every figure that uses them is an estimate. The 5%
derate on cells and wires comes on top of the paths below.

.. list-table::
   :header-rows: 1
   :widths: 22 24 24 30

   * - path
     - from
     - to
     - time available
   * - processor input
     - pin, 400 ps after the edge
     - port queue
     - 1000 - 400 - 30 - 20 = 550 ps
   * - processor output
     - response register
     - pin, 400 ps before the edge
     - 1000 - 400 - 30 = 570 ps
   * - mesh input, credit input
     - pin, 550 ps after the edge
     - input buffer, credit counter
     - 1000 - 550 - 30 - 20 = 400 ps
   * - mesh output, credit output
     - output or credit register
     - pin, 550 ps before the edge
     - 1000 - 550 - 30 = 420 ps
   * - bank request (cycle 1)
     - port queue, DMA register
     - SRAM inputs
     - 1000 - 30 - 55 = 915 ps
   * - grant return (cycle 1)
     - port queue, DMA register
     - queue and ready registers
     - 1000 - 30 - 20 = 950 ps
   * - SRAM read (cycle 2)
     - SRAM clock
     - bank read-data register
     - 950 - 240 = 710 ps of wire
   * - response select (cycle 3)
     - bank read-data register
     - response register
     - 950 ps
   * - router cycle 1
     - head register
     - output register
     - 950 ps
   * - APB
     - pin, 4.5 ns after the edge
     - bridge registers
     - 10000 - 4500 - 30 - 20 = 5450 ps

A mesh link closes edge to edge. The sending node uses 420 ps and the
receiving node 400 ps plus setup, so the two together leave about 130 ps of
the 970 ps for the seam and the clock offset between neighbours. This holds
only when neighbours are built with the same insertion delay, which is why
the clock tree's targets are fixed.

Hold across the seam has no budget of its own. The mesh ports are
constrained with a minimum delay of 0, so the hold slack that the block
leaves at a mesh output and at the neighbour's mesh input together is what
the seam tolerates of a neighbour's clock arriving late. The integration
notes give that allowance for every link from the routed design and compare
it with the offset that 5% on-chip variation of both tiles' insertion
delays gives, plus the 8 ps hold uncertainty. Should it fall short, the
minimum output delay on the mesh outputs is made negative, so that repair
adds the delay in the sending tile.

Bank cycle 1 is the tightest path that crosses the die. After 90 ps from
clock to output, 825 ps remain for the wire from a port queue to the
arbiter, the arbitration, the select, and the wire from the select along
the macro's pin edge (up to about 46 um) through the SRAM input hold
buffers. The grant must also travel back to
the queue within 860 ps. A port queue therefore sits between its edge and
the centre, as far in as its 550 ps input budget allows. In the router's
cycle 1, the head registers and stored routes leave only the class select,
arbitration, crossbar and the widest wire (west band to east output
register), estimated at 687 ps against 950 ps. Both estimates must be
confirmed by placed timing at the slow corner.

Speed grades
============

The node is built in two speed grades from one RTL: level ``dmr_node`` at
1.0 GHz and level ``dmr_node_1100`` at 1.1 GHz, a ``clk`` period of 909 ps,
for an array whose tiles and processors all run at that clock. Both grades
share the floorplan, outline, macro and pin placement, power grid, spare
groups and manufacturability rules, and the clock's method with the tree
builder's settings (section Clock tree). The grade is synthesized, placed
and routed again at its own period by the same scripts, so its cells,
placement and net names are its own, and so is its clock tree: built by the
same method on its own placement, it has 70 nets above the leaf level
against the 1.0 GHz grade's 109 and reaches the port registers about 12 ps
earlier (run F10). ``make GRADE=1100``
builds it into ``build/dmr_node_1100``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - constraint
     - ``dmr_node``
     - ``dmr_node_1100``
   * - ``clk`` period in ``func``
     - 1000 ps
     - 909 ps
   * - ``mesh_*`` delays, in and out
     - 550 ps
     - 500 ps
   * - ``proc_*`` delays, in and out
     - 400 ps
     - 400 ps
   * - ``apb_*`` delays
     - 4.5 ns
     - 4.5 ns
   * - resets and scan ports in ``func``
     - 400 ps
     - 400 ps
   * - ``pclk``, and ``clk`` in ``shift``
     - 10 ns
     - 10 ns
   * - seam overlap of the mesh budgets
     - 130 ps
     - 121 ps
   * - SRAM power for the IR drop
     - 3.0 mW
     - 3.3 mW

The mesh links keep 55% of the period, rounded up to a whole picosecond,
because both ends of a link are this tile at the same grade and the wire
between them is an abutment. The processor's request and response wires run
over the array on the reserved tracks and do not get shorter at a faster
clock, so the processor ports keep 400 ps. Several of the reset and scan
ports are timed on ``pclk``, where a share of the period would mean 4 ns,
so these keep 400 ps as well. The uncertainty, the insertion and skew
limits and the seam's hold allowance come from the clock source and the
neighbour's tree, and stay absolute. The seam overlap is the sum of both
mesh budgets and the setup uncertainty less one period (2 x 500 + 30 - 909
= 121 ps), and the seam report derives it from the constraints as read.

At 909 ps the paths of section Timing budgets have 91 ps less, and the
mesh ports another 50 ps less:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - ``dmr_node``
     - ``dmr_node_1100``
   * - processor input
     - 550 ps
     - 459 ps
   * - processor output
     - 570 ps
     - 479 ps
   * - mesh input, credit input
     - 400 ps
     - 359 ps
   * - mesh output, credit output
     - 420 ps
     - 379 ps
   * - bank request (cycle 1)
     - 915 ps
     - 824 ps
   * - grant return, response select, router cycle 1
     - 950 ps
     - 859 ps
   * - SRAM read (cycle 2), wire
     - 710 ps
     - 619 ps

The latencies in cycles are those of the 1.0 GHz grade (load 5, route 3),
so no stage is added. The grade's power is bounded by the energy of the
bench's sustained workload rather than by a figure in mW, since dynamic
power grows with the clock: at most 3% above the 1.0 GHz grade's.

The bench runs at the 1.0 ns of ``design.json`` for both grades, on the
RTL, on the netlists and for the mutants. These runs are cycle-based with
zero delay, so the period changes nothing in them. Only the workload that
gives the grade's activity for power runs at the grade's clock, which the
bench's 1 ps precision makes 910 ps. The bench has one limitation here. Its
ring tests measure the ratio of ``clk`` to ``pclk`` cycles once, ten at
1.0 GHz, and plan each APB access from it. At 910 ps ``pclk`` is 10.99
``clk`` cycles, and ``test=ring_window`` misses its plan by one cycle
(RING_BASE write at c-1, access in cycle 15006, planned for 15005), while
the workload passes.

Compact derivative
==================

Level ``dmr_node_compact`` is the design of ``dmr_node`` in a smaller
square for a cost-reduced SoC of the same array, closed at 1.0 GHz at the
slow corner. From release 2.3 it is built from the same RTL as the other
two levels and signed off with them (runs F12 and R9).
Its locked limits equal those of ``dmr_node`` but for the die area, at
most 24,920 um², 10% below 2.0's 27,689 um². ``make DERIVATIVE=compact``
builds it into ``build/dmr_node_compact``. It keeps the RTL, bench, model,
constraints, port names and budgets, scan chains, clock gates, the clock's
method with the tree builder's settings, the power grid's pitches and via
stacks, the manufacturability rules, the reserved tracks, the pin layers,
the order of pins along each edge, the spare group's content, the repair
stages and the loaded view's method. It takes ``dmr_node``'s synthesized
netlist: no trial showed a reason to synthesize it apart (section Closing
the derivative below).

Every value that it changes is a named setting of the layout scripts whose
default gives ``dmr_node``'s layout, set in the derivative's own settings
file:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - setting
     - ``dmr_node`` (default)
     - ``dmr_node_compact``
   * - die side (``die_side_frozen``)
     - 166.40 um
     - 157.44 um
   * - utilization target (``target_utilization``)
     - 46%
     - 51.0%
   * - edge band (``edge_band``)
     - 12.0 um
     - 11.0 um
   * - pair channel (``pair_channel``)
     - 11.0 um
     - 10.0 um
   * - spare grid pitch (``spare_pitch``)
     - 20.0 um
     - 18.0 um
   * - setup margin of the repair after the tree
       (``placement_setup_margin``)
     - 10 ps
     - 25 ps
   * - setup margin of the repair on the global routes
       (``global_route_setup_margin``)
     - 5 ps
     - 20 ps
   * - slew, capacitance and fanout repair in the hold rounds
       (``routed_electrical_repair``, ``routed_electrical_options``)
     - off
     - on, with a 10% slew margin and on port nets under case analysis
   * - held-routing passes of each repair after the shields
       (``held_route_passes``)
     - 6
     - 12
   * - open nets of a held-routing pass routed again
       (``held_retry_open_nets``)
     - no
     - yes

Outline
-------

The SoC's die goal, not the 46% of section Floorplan, sets the outline.
The side stays a multiple of 1.28 um, so that the reserved tracks and the
M8 and M9 pitch line up across abutted tiles, and 157.44 um (24,787 um²)
is the largest such side within the goal. By the formula of section
Outline, with the 12,191 um² of cells, scan allowance and macros at
synthesis, 157.44 um is 50.9% and 153.60 um 53.6%; at 2.0's placement
(12,801 um² with taps) they are 53.4% and 56.2%. The utilization target
of the derivative is the one its side gives: 51.0% at 157.44 um (the
formula's 50.9% rounded up, since 50.9% rounds up to 158.72 um), and in
the trials 53.6% at 153.60 um, 52.7% at 154.88 um and 51.8% at
156.16 um. At 157.44 um the placed design is 53.4% of the core. The floorplan check reads the side and the
target from the derivative's settings and holds the placed design to a
square of that side and to the target ± 4%.

Sides were tried from 153.60 um upwards in steps of 1.28 um (run record
T10). The first side at which every target of the trials closed is
157.44 um, the largest within the goal, and the settings file holds it:
at 153.60 um the trials missed power (64.18 mW against 64.08 mW) and
moved the upper clock nets in the held routing; at 154.88 um the closest
trial missed the loaded view's hold case by 1.6 ps and the slew limit on
three pins of the scan enable tree, and others missed power; at
156.16 um the closest trial missed power by 0.11 mW. Release 2.2 is not
yet recorded or signed off. The release takes the smallest side at which
every target closes, and trial T10t at 153.60 um, with three settings
more (the hold rounds' setup repair without buffering,
``hold_round_setup_options``; ``routed_electrical_scan_enable`` on, so
that the hold rounds' electrical
repair sees the scan enable tree with ``scan_en`` free, and a hold margin
after routing of 5 ps, ``routed_hold_margin``), closed every target of
the checks run on it, power 64.02 mW; the same settings missed the loaded
view's switching setup and hold case by under 2 ps at 154.88 um (T10u).
The settings are to move to 153.60 um with those three settings before the
derivative is recorded; the floorplan below is the one of 157.44 um that
the settings file holds at present.

Floorplan at 157.44 um
----------------------

The floorplan follows the data flow as in section Placement: four pairs of
banks, one in each quadrant, each pair's macros facing each other across
their channel, the edge bands outside the pairs, and the centre cross with
the bank arbiters, the response select, the router's crossbar and arbiters
and the DMA engine between them. The core is 154.71 x 154.71 um.

Along a horizontal line stand four macros of 16.72 um and two halos of
1.5 um on each, two edge bands of 11.0 um and two pair channels of
10.0 um, which leaves 45.8 um for the centre cross (2.0: 50.8 um).
In 2.0 the bands and channels were the emptiest rows of the core (bands 1%
to 23% full, channels 16% to 24%, the centre 50%), so each shrinks by
about a tenth, and the centre cross keeps most of its width. A pair
channel of 10.0 um still has about 600 vertical tracks on M3, M5 and M7
(277, 208 and 117, the reserved quarter of M7 left out) for the 278 nets
of its pair's pins, under half of them.

How full the rows of each region are, in cell area over row area at
detailed placement (``scripts/region_fill.py``, trial T10s):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - region
     - cells
     - cell area
     - full
   * - north band
     - 1,626
     - 391 um²
     - 24.8%
   * - south band
     - 1,658
     - 329 um²
     - 20.9%
   * - west band
     - 287
     - 32 um²
     - 2.4%
   * - east band
     - 1,536
     - 384 um²
     - 29.0%
   * - channel of banks 0 and 1
     - 941
     - 143 um²
     - 48.8%
   * - channel of banks 2 and 3
     - 279
     - 72 um²
     - 24.5%
   * - channel of banks 4 and 5
     - 602
     - 89 um²
     - 30.5%
   * - channel of banks 6 and 7
     - 640
     - 99 um²
     - 33.7%
   * - centre cross
     - 28,155
     - 5,487 um²
     - 55.9%
   * - all rows
     - 35,724
     - 7,027 um²
     - 41.8%

The pin spans are placed by the same rule as in 2.0, from the middle of
each edge, so they keep each edge's order and layers, the mirrored mesh
spans of opposite edges, every span of an edge free on the opposite edge,
the array pins on the reserved tracks and the clock, APB and scan pins
mid-south (66.1 um to 91.9 um). North and south need 128.2 um of pins and
run from 14.84 um to 143.00 um, east and west need 102.0 um and run from
27.37 um to 129.42 um (pin centres, trial T10s).

The spare grid's pitch is set so that the core holds an even number of
pitches, 8 steps of 18.0 um each way, and the grid's corner points, which
carry a group, stand inside each corner of the core. With 2.0's 20 um the
core would hold 7 steps and leave two corners without a group, with a
site about 31 um to 35 um from the nearest group (design review, row N1).
The clock keeps its method: the port buffer mid-south, the tree builder's
tree with its settings, upper nets on M6 and M7 under the spacing rule,
shields, and the SRAM clock pins on the register tree. The power grid
keeps its pitches and via stacks over the new extent.

Closing the derivative
----------------------

The centre cross is 56% to 57% full at detailed placement at every side
tried, against 50.2% in 2.0, since the placer packs the logic to its
density target and a larger side widens the bands. The derivative's own
costs come from the repairs after routing, which see a denser centre. Each
closure setting of the table above answers a miss of a trial:

- The array corner lost up to 31 ps when the array repair's nets were
  routed (trial T10c), most on the router's clock-gate enables from the
  mesh inputs, which had only 10 ps to 20 ps at SS before routing. Setup
  margins of 25 ps after the tree and 20 ps on the global routes let the
  array repair reach its 20 ps margin (+18.6 ps estimated in trial T10j,
  against -0.6 ps without them).
- The hold rounds' electrical repair, with a 10% slew margin and on port
  nets under case analysis, mended the slew misses of trials T10a to T10c.
  The scan enable tree below the port stays constant in ``func`` and can
  still run over the limit (trial T10q); the setting
  ``routed_electrical_scan_enable`` lets the repair see it with
  ``scan_en`` free.
- Six held-routing passes did not always converge on the compact
  placements, and the last pass's mend in place rerouted the upper clock
  nets (trials T10a, T10g, T10k and T10l); twelve passes, the later ones
  over a wider area, converged in every trial that used them.
- A held-routing pass can leave a net open, which the rule check does not
  see (trials T10h and T10m); such nets are routed again in the next pass.
- Two flow changes apply to every level but change no release layout:
  shield ties land wholly on their strap (a tie at a strap's end broke
  the ``Rect Only`` rule on M5 in trials T10d to T10f), and a cell that a
  repair's legalization moves against a locked padded cell is legalized
  again with it (trials T10g to T10l).

Power on the workload is the tightest target: 63.76 mW to 64.47 mW over
the trials against 2.0's 64.08 mW, set mostly by the wire (466,622 um to
491,929 um) and the hold buffers (1,015 to 2,439). The SRAMs take
46.7 mW of it. ``dmr_node``'s netlist serves: setup at SS is +36.6 ps to
+47.4 ps at sign-off in every trial, and nothing in the trials points at
synthesis.

Size
====

The node was first estimated at about 48,000 placed instances plus the
eight SRAMs, with the wormhole depth moving its size most. Synthesis at
1.0 ns, with every flip-flop LVT and the macros excluded, gives:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``WH_DEPTH``
     - cells
     - flip-flops
     - cell area
   * - 8
     - 24,014
     - 9,394
     - 4,442 um²
   * - 12
     - 26,245
     - 10,949
     - 5,015 um²
   * - 16
     - 28,966
     - 12,498
     - 5,614 um²

Every accepted depth synthesizes well below the estimate, so the default
depth is 16, the top of the legal range, and nothing is added to reach a
size. Scan, the clock tree, hold buffers and repair bring the depth-16
design to about 35,000 placed instances, which is the corrected plan. Run
F3 placed 34,436 instances before the clock tree and holds 37,158 in the
routed design, taps and fill not counted. The size limit of sign-off (70,000 synthesized cells) is a ceiling
at twice that plan, not the plan itself.

Floorplan
=========

Outline
-------

The outline is square, since the node tiles the mesh. Utilization counts
the standard-cell area after synthesis and scan plus the macro area, over
the core area, and is 46%. The die side *S* is

    *S* = ceil\ :sub:`1.28` ( sqrt( (*A*\ :sub:`cells` + *A*\ :sub:`macros`) / 0.46 ) + 2 *c* )

where *c* is the core margin and ceil\ :sub:`1.28` rounds up to a multiple
of 1.28 um. That multiple makes the reserved M6 and M7 tracks (every
0.256 um) and the M8 and M9 pitch (0.08 um) line up across abutted tiles.
The side is set at RTL freeze from the synthesis area.

The current figure comes from synthesis at the default depth of 16, with
5,614 um² of cells. Swapping every flip-flop for its scan version and
adding the scan enable buffers adds about 965 um², scaled by the flip-flop
count from 845 um² at 10,939 flip-flops, and the macros take
8 x 16.72 x 42.0 = 5,618 um². The core then needs
sqrt(12,197 / 0.46) = 162.8 um a side, and with the core margin of 1.35 um
the die rounds up to 166.40 um. The floorplan of run P2 computed the same
side from that run's own synthesis (12,196 um² in all).

The RTL froze at commit ac5c9d8, and the die side is frozen at
**S = 166.40 um (130 x 1.28 um), a die area of 27,689 um² and a core side
of 163.70 um.** The floorplan script no longer recomputes it.

Placement
---------

The eight banks stand as four pairs, one in each quadrant. The two macros of
a pair face each other across an 11 um channel that opens towards the
centre. The macro's pins are all on its left edge, so the left macro of a
pair is mirrored about the y axis. Macros keep their own orientation or that
mirror, so their pins stay on a vertical edge.

The channel is sized for routing, not for logic. Each macro has 139 signal
pins on M4 along its facing edge, so 278 nets leave a pair's channel. Its
vertical tracks on M3, M5 and M7 (the reserved quarter of M7 left out)
number about 660 across 11 um, so the pin wiring takes under half of them.
The rows in the channel hold the hold buffers on the SRAM inputs and
whatever other cells the placer puts there. The input selects and read-data
registers of both banks are not held in the channel. Each select gathers six
requesters that stand at the edges and the centre, and each read-data
register feeds the response select in the centre, so the placer puts them
between the pair and the centre cross, next to the arbiters.

The centre cross holds the bank arbiters, the response select, the router's
crossbar and arbiters and the DMA engine, so that every bank and every edge
is about half a side from it. Each edge band holds that side's processor
port and the router's input buffers and output registers for that side's
link.

Halos are 4 um or less. Along a horizontal line across the core stand four
macros, 4 x 16.72 = 66.9 um, with up to eight halos of 4 um. On the core
side of 163.70 um this leaves 163.70 - 66.9 - 32 = 64.8 um for two edge
bands, two pair channels and the centre arm. Vertically two macros take
84 um and four halos 16 um, leaving 63.7 um for the north and south bands
and the centre arm. With 10 um halos the horizontal share would fall to
16.8 um. The pair channels also keep room for the hold buffers that the
SRAM inputs need, since the macro asks for 55 ps of hold with the derate.

Pin plan
--------

Each edge carries its processor port and its mesh link. ``clk``,
``rst_n``, ``pclk``, ``presetn``, the APB pins and the scan pins sit in the
middle of the south edge, with ``clk`` on the reserved track nearest the
middle.

The mesh pins connect by abutment. They are on M4 on the east and west
edges and on M5 on the north and south edges, four tracks apart
(0.192 um), and the pins of opposite edges are mirror images. Bit *i* of
``mesh_n_out_data`` lies at the same x as bit *i* of ``mesh_s_in_data``,
and likewise for every link signal in both directions and for east and
west, so that abutted tiles connect edge to edge. Every other span of an
edge is kept free on the opposite edge, so that no two unrelated pins meet
in the seam. ``proc_n`` and ``proc_s`` use disjoint spans, as do ``proc_e``
and ``proc_w``, and the middle of the north edge stays free opposite the
south edge's clock, reset, APB and scan pins.

The array reaches the processor ports and the south middle pins over the
tiles on the reserved tracks. Each of these pins has a reserved track of its
own, and the pin shape lies across that track on the layer just below it,
so the array's via lands on the pin itself:

* an east or west processor pin is a vertical M5 shape that crosses its own
  reserved M6 track,
* a north or south processor pin or a south middle pin is a horizontal M6
  shape on the free M6 track nearest the edge, crossing its own reserved M7
  track.

These pins are 0.16 um long, which meets the minimum area and leaves 0.096
um to the next pin on the same track, and they stand one reserved track
apart (0.256 um). They stop short of the die edge by 0.032 um to 0.064 um,
since the default via's metal must stay inside the die; the array's wire
reaches them from above, not from the side. The floorplan script finds every
track by query, and the floorplan check fails when an array pin leaves no
room for the via from its reserved track, when two array pins share a
reserved track, or when a pin lies on a reserved track of its own layer.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - signals
     - count
     - contents
   * - processor port
     - 143
     - 1 + 1 + 11 + 64 in, 1 + 1 + 64 out
   * - mesh link
     - 150
     - 2 x (1 + 64 + 8) flit signals and 2 x 2 credit signals
   * - south middle
     - 102
     - 4 clock and reset, 81 APB, 17 scan

A mesh pin takes four tracks and every array pin one reserved track, so the
edges need:

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - edge
     - spans
     - length
   * - north, south
     - mesh 150 x 0.192 um, own port 143 x 0.256 um, opposite port kept
       free 143 x 0.256 um, south middle 102 x 0.256 um
     - 128.1 um
   * - east, west
     - mesh 150 x 0.192 um, own port 143 x 0.256 um, opposite port kept
       free 143 x 0.256 um
     - 102.0 um

Both fit on the core side of 163.70 um. The pins of the north and south
edges run from 19.45 um to 147.61 um and those of the east and west edges
from 31.98 um to 134.03 um (pin centres, floorplan of run F3).

Clock tree
==========

``clk`` enters mid-south and drives about 12,400 sinks (the flip-flops and
the eight SRAMs). A BUFx16f at the pin drives the net to the tree's root.
The tree builder builds the tree below that buffer, bounded to 50 ps of
skew and 50 ps of slew, and the layout scripts shape it:

* every net above the leaf level, the tree builder's own and the nets into
  clock gates, is routed on M6 and M7 under a routing rule that adds
  spacing, not width, to keep its wires off the reserved tracks,
* every free track beside a clock wire on M6 and M7 carries a shield, a
  minimum-width supply wire (section Array wiring over the tile),
* clock gates sit in the leaf position and drive at most about 20
  registers, since a gate on a whole 72-bit entry was estimated at 406 ps
  of insertion and 143 ps of slew,
* the SRAM clock pins are taken off the clock before the tree is built and
  hung on the register tree afterwards, each behind a buffer of its own, so
  that the SRAMs are not clocked ahead of the registers on a tree of their
  own,
* clock cells may be LVT.

The routed tree of run F6 puts 12,328 sinks six cells below the pin and
the other 101 five cells below it:

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - level
     - cells
     - drives
   * - 1
     - 1 BUFx16f at the pin
     - level 2
   * - 2
     - 1 BUFx16f
     - level 3
   * - 3
     - 3 BUFx12f
     - level 4
   * - 4
     - 10 BUFx12f, 2 BUFx4f
     - level 5
   * - 5
     - 81 BUFx12f, 2 BUFx4f (the buffers of banks 6 and 7)
     - leaf buffers, clock gates, 99 registers and those two SRAMs
   * - 6
     - 93 leaf buffers (58 BUFx12f, 25 BUFx6f, 10 BUFx4f, six of them
       SRAM buffers) and 525 clock gates
     - registers and SRAM clock pins, 8 to 20 a gate

The 97 nets above the leaf level hold 3,267 um of wire, 98.1% of it on M6
and M7, and 86% of it has a shield on a track beside it. The 622 leaf nets
run mostly on M2 to M4. Midway between the early and the late derate, the
sinks see 249.7 ps to 300.2 ps at the slow corner, SRAMs included, so the
skew is 50.5 ps. The shields add ground capacitance to the upper nets
(0.247 fF/um against 0.140 without them), which costs about 55 ps of
insertion. The project's clock report takes the late arrival, with the
late derate and the late slews on every cell, and gives 322.2 ps of
insertion and 52.2 ps of skew on the bare tile. The loaded view, extracted
with every coupling kept, gives 331.0 ps bare and 335.2 ps and 53.2 ps
with the array's wires counted twice (run F6).

The plan at first called for a trunk to the die centre and an H-tree to
sixteen taps. The tree builder's tree meets the targets and
keeps its upper levels on M6 and M7 as the rules require, so it replaces
that plan. Its fan-out (1, 1, 3, 12, 83, then 622 leaf nets) is not an H-tree,
and its balance rests on the tree builder, not on equal wire lengths.

The targets are at most 350 ps of insertion delay and 80 ps of skew at the
slow corner, so that links close edge to edge against neighbours built the
same way. The insertion at the port registers of each edge is given in the
integration notes. ``pclk`` has a small tree of its own next to the APB
bridge, three levels to 78 sinks, whose upper nets follow the same layer
rule (98.3% of their wire on M6 and M7).

The levels share the clock's method and the tree builder's settings: the
port buffer mid-south, the tree builder bounded to 50 ps of skew and
50 ps of slew with the same buffers, upper nets on M6 and M7 under the
spacing rule, the shields, and the SRAM clock pins hung on the register
tree. The tree itself is each layout's own, built on that layout's
placement. ``dmr_node`` has 109 nets above the leaf level (release 2.0,
run R7); the 1.1 GHz grade's tree has 70 and reaches the port registers
about 12 ps earlier (run F10); the compact derivative's trials built six
levels where 2.0's has five, with 99 nets above the leaf level at
153.60 um and 82 at 154.88 um, and 326.8 ps and 320.5 ps of insertion
(run T10).

Power grid
==========

The grid has M1 and M2 followpins, vertical M5 straps, and M8 and M9 straps
at a pitch of 5.12 um or less. M5 is joined to M8 by single-cut via stacks,
placed by script on free tracks at every M5 and M8 crossing. M6 and M7
carry no straps. The grid generator cannot land a via on a minimum-width M6
strap, and any wider M6 or M7 shape needs 0.072 um of spacing and would
reach into a reserved track once the array routes it. Stacks every
10.24 um were estimated at 3.4% of static drop and every 5.12 um at under
2%. The block's supply pins are on M9.

The clock shields are the only other supply metal on M6 and M7. Each is a
minimum-width wire on a free track beside a clock wire, tied by single vias
to the M5 straps (on M6) or the M8 straps (on M7) of one supply that it
crosses, and carries no current.

The static drop target is 2% per rail, with 3 mW assumed for each SRAM.
The drop rests on the SRAM's abstract model and is an estimate.

Manufacturability rules
=======================

These rules are applied at build time by scripts that read the installed
kit, and they only tighten it.

* Clock nets above the sink-driving level keep at least 90% of their wire
  length on M6 and M7. This covers the tree builder's upper levels and the
  nets into clock gates, of both ``clk`` and ``pclk``.
* Every cell with six or more signal pins gets one site of placement
  padding on each side.
* Every fourth M6 and M7 track over the whole block stays empty, counted
  from the die origin (track indices 0, 4, 8 and so on).
* The abstract shows the reserved tracks as the only openings over the
  tile. It obstructs M1 to M5 and M8 everywhere except the pin shapes
  (the mesh pins and the M5 array pins among them), obstructs M6 and M7
  everywhere except the reserved tracks and the M6 array pins, and shows
  the supply pins on M9. The array's router therefore reaches an array pin
  only by a via from its reserved track, and the check of the abstract
  fails when a reserved track is obstructed, another track is open, or an
  array pin has no reserved track of its own above it.
* Signals use M1 to M7. M8 and M9 carry power only.

Array wiring over the tile
==========================

The array routes its global wiring on the reserved tracks once the tiles
are placed, so the tile is closed with those wires in its extraction. It
assumes that

* every reserved M6 and M7 track carries one minimum-width wire across the
  whole die,
* each such wire is driven with a transition no slower than the block's own
  maximum transition, so its edges are at least as fast as assumed,
* no timing window of those wires is known to the tile, so any of them may
  switch at either clock edge and in either direction.

Counting a coupling twice or not at all bounds the delay when an array
wire's edge is no faster than the tile net's own. A faster edge, and the
noise that a switching wire puts on a quiet net of the tile, are not
analysed here.

The loaded view puts a 0.032 um wire on the centre of every reserved track
of the routed design, 650 on M6 and 650 on M7, each a net of its own with a
pin at one end so that the extraction keeps it. The design is extracted
with every coupling kept as a coupling, however small, since each stand-in
wire crosses thousands of block wires by a little each. Each coupling
between a block net and a stand-in wire is then turned into a grounded
capacitance and counted none, once or twice, which stands for a neighbour
switching with the block net, staying quiet, or switching against it.
Couplings between block nets are counted once, as in the bare view. A
loaded view in which no block net couples to the stand-in wires of either
layer is refused, since a stand-in wire on a supply net would leave nothing
to scale and a doubled case would equal the quiet one, and so is one in
which either layer's stand-in wires are missing or couple to nothing. The
bare cases of the loaded view take the same extraction settings.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 28 20

   * - case
     - data nets
     - launch clock
     - capture clock
     - timed
   * - quiet
     - once
     - once
     - once
     - setup at SS, hold at FF, both modes
   * - switching
     - twice
     - twice
     - none
     - setup at SS, both modes
   * - hold
     - none
     - none
     - twice beyond the common part, the whole clock for port and seam paths
     - hold at FF, both modes
   * - clock tree
     - n/a
     - twice
     - twice
     - insertion and skew at SS

One parasitics file serves a timing session, so the capture clock of the
switching case is taken as a spread. The late arrival at every register
clock pin with the couplings counted twice, less that with none, is added
to that pin's setup uncertainty of 30 ps, and no reconvergence credit is
taken for it. The array's wires need not do the same thing at two edges a
cycle apart. A path to an output takes the spread of its output delay's
reference pin, which stands for the neighbour's clock. The hold case times
launch and data with the couplings counted none and the capture clock with
them counted twice. The reconvergence credit is the late arrival less the
early arrival at the common pin, so it removes the couplings on the common
part of the two clock paths together with the derate (on the worst internal
hold path of run F6, 17.4 ps at the output of a level-4 buffer, 131.5 ps
late with the couplings twice against 114.1 ps early with none). A path from an input or to an output gives back the
credit that it takes against its reference pin, so the receiving tile's
whole clock counts twice against the sender's clock with none. The seam is
timed in both cases as well. Each half counts against its own reference
pin, so that pin's own spread is given back once in the sum.

The targets of the loaded view come on top of those of section Targets.

* Setup slack at least 0 at SS in the switching case, both modes.
* Hold slack at least 0 at FF in the bare view and in the hold case, both
  modes.
* In the hold case, the seam's hold allowance at least 5% of both tiles'
  insertion plus 8 ps.
* ``clk`` insertion at most 350 ps and skew at most 80 ps with the
  couplings counted twice. Since the array's wires can switch in either
  direction at one edge, the skew is also taken from the latest sink with
  the couplings twice to the earliest sink with them counted none.
* The ``clk`` spread (late arrival at SS with the couplings counted twice,
  less that with none) at most that of release 1.1, a median of 4.4 ps and
  at most 14.2 ps over the clock pins.

The layout meets the coupling where it arises.

* A BUFx16f at the ``clk`` pin drives the net to the tree's root. Driven by
  the port alone, that 110 um net and the root buffer's slow input gave
  46 ps of the 90 ps spread at the latest sink of release 1.0.
* Every free track beside a clock wire on M6 and M7 carries a
  minimum-width supply wire, a shield, tied by single vias to the M5 or M8
  straps of one supply that it crosses. Beside a reserved track at 0.096 um,
  41% of an upper clock net's capacitance was coupling to the array's wire,
  and each level of the tree added about 11 ps of spread. Pieces that cross
  no strap, or would come within 0.032 um of another net (0.048 um where the
  neighbour is not the clock wire beside it), are left out. The shields add
  ground capacitance, so the insertion rises by about 55 ps. The spread
  falls to 1.9 ps to 14.2 ps at SS (median 4.4 ps, release 1.1, run F6),
  and with the couplings counted none the insertion equals the bare one.
  In releases 1.2 and 1.3 it was larger again (median 9.2 ps, at most
  26.9 ps, run F7), since the first repair after routing moved the upper
  wires of 114 clock nets away from their shields. In release 2.0 no wire
  of a clock net above the leaf level moves once the shields are laid
  (below), and the spread is 1.2 ps to 16.5 ps with a median of 5.5 ps
  (run F9), still above the figures of 1.1. A shield stands
  0.032 um from the array's wire on the next track, the kit's minimum
  spacing, and the router's rule check of the loaded view finds no
  violation between a stand-in wire and any shape of the block.
* Signal nets whose pins lie more than 60 um apart are routed on M2 to M5,
  the clock nets excepted, where
  the array's wires couple a few percent, against up to half the
  capacitance of a wire beside a reserved track on M6 or M7. A net on an
  M6 array pin leaves that range only to enter the pin.
* The detailed route takes the nets above the leaf level of each clock
  tree first, so that they give way last and more of their wire stays
  midway between two reserved tracks (spread median 5.2 ps against 5.5 ps
  at the shield checkpoint, trial T8d). The shields are laid in the same
  stage, and its checkpoint ``12_detail_route`` is the reference for every
  later one. From there on the clock nets above the leaf level and their
  drivers stay exactly as routed: every repair marks the clock cells and
  nets dont_touch and the drivers LOCKED, and the own check
  ``clock_shapes`` compares the wire runs, vias and patches of those nets
  and their drivers in every later database with that checkpoint and
  fails on any change.
* Every repair after the shields works in three sessions. The first
  changes cells only, on extracted parasitics. It applies the padding rule
  again and legalises with every standing cell locked, so that only new
  and resized cells move, then removes the wiring of every net whose pins
  or cells changed and lists it. The second routes the listed nets on M2
  to M7, together with every signal net whose M1 or M2 wire lies within
  0.1 um of a changed cell's pin, with every other wire held as special
  wiring that the router must go round. The tracks beside every clock
  wire run of 0.5 um or more are kept free except within 0.3 um of a
  listed pin, so that no new wire couples to the clock. The third merges that wiring into the repaired
  database, runs the routing rule check, lays a shield beside any clock
  wire that has none, and extracts. The nets beside a rule violation
  (upper clock nets excepted), with every net wired within 1 um of it, go
  back to the second session, up to six passes in all. The last pass
  mends in place with every net as wired, and a violation left then stops
  the flow. The router's own rerouting of a repaired design is not used,
  because it moves clock wires off their shields.
* The first repair sees the tree's final latencies for the first time,
  since the shields go in after detailed routing. It repairs setup at the
  slow corner and hold at the fast corner in ``func``, and then hold in
  ``shift``, whose paths from ``scan_en`` to the scan enables no earlier
  stage times.
* The second repair works on setup against a third corner, the array
  corner (the slow libraries with the loaded view's parasitics and the
  couplings counted twice), next to the bare slow corner. It aims 20 ps above zero, which
  covers the clock's own spread between the two edges of a cycle (at most
  16.5 ps behind the shields, run F9). Hold is only kept from what the
  resizing takes away. The scan_en paths are constant in ``func``, so this
  repair touches none of them.
* Four hold rounds follow. Each times, beside the bare slow and fast
  corners and the array corner, a bound of the hold case at the fast
  corner: the fast libraries with the loaded view of the stage before, its
  couplings counted none on early paths (launch clock and data) and twice
  on late ones (capture clock). It mends setup at the array corner at
  20 ps where the wiring of the stage before moved it, and then repairs
  hold in ``func`` and in ``shift`` at the ends that miss the margin, at
  the fast corner and in the hold case. Its new nets are routed as above,
  the loaded view is extracted again, and the next round starts from it.
  The fourth round is there for the third's own routing, which in run F11
  took the loaded view's switching setup of the 1.0 GHz layout from
  +3.1 ps as estimated to -7.3 ps; the fourth round's own routing is
  judged by the loaded view's own check and by sign-off on the finished
  layout.
* Hold is repaired only at ends that miss the margin, in every stage from
  placement on: 0 ps at placement, 3 ps after global routing and after the
  shields. Asked to meet the margin everywhere, the repair also pads ends
  that meet it narrowly, and put over 1,000 buffers into a round that had
  four violating ends (trial T8a). The margin covers how far the routing
  of a round moves the ends near it. Over every end with at most 13 ps of
  slack, the median movement in the three rounds is 0.0 ps, 99% of the
  ends move by at most 2.2 ps to 6.6 ps and the worst by 4.0 ps to
  12.5 ps (run F9), so a margin at the worst movement would repair most
  ends for nothing. The next round
  repairs what the routing took below the margin, and the finished layout
  is timed again with no repair (section Targets and the loaded view's
  own check). Each round prints the buffers added, the worst bare and
  hold-case hold before and as estimated after the repair, the movement
  since the stage before and the nets routed, and the own check
  ``repair_report`` tabulates them with the hold buffers of the routed
  design counted by instance name.
* The port delays of these repairs, maximum and minimum, come from one
  session on the loaded view of the first repair, so that both count from
  one reference pin, the register nearest the mean arrival at the slow
  corner and in the hold case. A path to an output gets reconvergence
  credit against the reference pin. The loaded view takes it back, since
  that pin stands for the neighbour's clock, so each output's maximum
  delay is raised by that credit (at most 25.4 ps, run F9). In the hold case each
  port's minimum delay is lowered by its credit (at most 22.2 ps), which
  gives it back to input and output hold paths. Every maximum delay also
  gets 10 ps for what changes after that session: the clock arrivals rise
  by about 3 ps and the reference pin moves by about 1 ps as sinks are
  repaired, and the rerouted nets have no loaded parasitics until the next
  extraction. Release 1.1 missed setup in the switching case by 3.4 ps on
  paths whose credit its repair did not see.
* Each hold round also sums, for every link, this tile's output hold slack
  and its input hold slack in the hold case, with the reference pin's
  credit given back, and stops the flow when a sum falls short of 5% of
  both insertions plus the 8 ps hold uncertainty.

``make array_wire_report`` checks the loaded view in two parts. The
geometry part fails when a reserved track has no stand-in wire or a shape
of the block touches one, and the timing part when a target above is
missed without a row of its own in the pending list. The figures of the
released layout are in the integration notes.

Spare cells
===========

The tile goes into the SoC's base layers sixteen times, so a logic change
found after the base masks are cut can only be made in metal. Spare cells
placed in the base layers make that possible. They are added by the layout
flow after global placement and are never part of the RTL, so the function
and the netlist that equivalence compares are those of the design without
them.

Release 1.3 made the refusal of ring writes (section Refused ring writes)
in metal, on 21 spares of release 1.2. From release 2.0 that change is in
the RTL, so every spare of the base layers is free. The integration notes,
section Metal changes, say how a spare is taken into use and what the
spares cannot serve.

Group content
-------------

Every group holds the same eighteen cells, in four rows of 0.27 um and
2.322 um wide, with one free site between cells. The set covers the small
changes that metal ECOs usually make. Every cell is RVT. The x1 and x2
cells can drive a net of 25 um, the longest that the reach below allows,
and the x4 inverter and buffer are there for a longer wire or a larger
load.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - label
     - cell
     - count
     - inputs
   * - ``inv``
     - INVx2
     - 2
     - tied low
   * - ``inv``
     - INVx4
     - 1
     - tied low
   * - ``buf``
     - BUFx2
     - 2
     - tied low
   * - ``buf``
     - BUFx4
     - 1
     - tied low
   * - ``nand2``
     - NAND2x1
     - 2
     - tied high
   * - ``nor2``
     - NOR2x1
     - 2
     - tied low
   * - ``aoi21``
     - AOI21x1
     - 1
     - tied high
   * - ``oai21``
     - OAI21x1
     - 1
     - tied high
   * - ``xor2``
     - XOR2x1
     - 1
     - tied low
   * - ``ao22``
     - AO22x1
     - 1
     - tied high
   * - ``sdff``
     - SDFHx1
     - 2
     - D tied low, SI and SE from the scan chain and ``scan_en``
   * - ``tiehi``
     - TIEHIx1
     - 1
     - drives the group's ``tiehi`` net
   * - ``tielo``
     - TIELOx1
     - 1
     - drives the group's ``tielo`` net

The kit has no two-input multiplexer. AO22x1 with one of the group's
inverters on the select makes one. Every input of a combinational spare is
held by the group's own tie-high or tie-low cell, and its output is left
open. The tie nets reach only their own group. The spare flip-flops are the
kit's scan flip-flop, which has only an inverted output (QN) and no reset.
Each has its data input tied low, its scan enable on ``scan_en`` and its
clock on an ungated ``clk`` leaf of the tree. Its scan input and output are
stitched by location into ``clk`` chains 0 to 6 with the design's own
flip-flops, so a flip-flop taken into use is scanned without new scan
wiring, and the scan shift check shifts through every spare flip-flop.

No ``clk`` spare can take the place of a ``pclk`` register, so the two
groups nearest the APB bridge's ``pclk`` registers carry a fifth row with
two more SDFHx1. These are built like the ``clk`` spare flip-flops, but
their clock is on an ungated leaf of the ``pclk`` tree, of which they are
sinks, and they are stitched into chain 7, the ``pclk`` chain, with the
bridge's own flip-flops. The two groups are 2.754 um wide and five rows
(1.35 um) tall.

Instances are named ``spare_gNN_<label>_<index>``, with the index ``p0``
or ``p1`` for a ``pclk`` flip-flop, and the tie nets ``spare_gNN_tiehi``
and ``spare_gNN_tielo``.

Placement
---------

Groups stand on a staggered grid over the standard-cell area: the points of
a 20 um square grid whose two indices sum to an even number. Every point of
open area then lies within 20 um (Manhattan) of a grid point, which leaves
5 um of the 25 um reach for rounding to rows and sites and for the group's
own extent. The grid is centred on the 163.70 um core, 1.85 um in from its
lower-left corner, and has 41 points. The 8 that fall on a macro or its
halo are dropped, which leaves 33.

A macro with its halo removes grid points and leaves its sides far from the
rest, so more groups are placed round the macros.

* One group at mid-height beside each long macro side that faces logic, 12
  in all: 4 on the outer sides, 4 on the inner sides and one in each of the
  4 pair channels, which serves both facing sides.
* One group beyond each macro's end, at the macro's mid-width, just outside
  the halo, 8 in all. A dropped grid point lies 11.4 um to 13.6 um from its
  macro's nearer end, so without these groups the rows beyond that end were
  up to 29.7 um from a complete group.

This gives 53 groups and 958 cells. The two groups with ``pclk``
flip-flops are those whose points lie nearest, by Manhattan distance, to
the mean position of the ``pclk`` registers after global placement. Each
group is placed at the free position nearest its point, searched outward
by Manhattan distance up to 12 um, with its rows on the core's rows and
clear of taps, macros and blockages.

The reach of a cell type is the distance from a standard-cell site to the
nearest spare of that type, along a path on a 0.27 um grid that goes round
the macro footprints, since M1 to M4 are blocked over a macro and a metal
change cannot cross it. Each type is counted apart, so a site close to an
inverter but far from every x4 buffer is short of reach. Every type that
each group carries, the x4 pair and the tie cells included, must reach
every site within 25 um. The ``pclk`` flip-flops stand in two groups only,
so a reach from every site means nothing for them. Their reach is measured
from every ``pclk`` register to the nearest ``pclk`` spare flip-flop along
the same paths, and is reported without a limit. The figures of the
released layout are in the integration notes.

Order in the flow
-----------------

The spares are placed at LOCKED status after global placement, before the
scan chains are stitched, so that detailed placement builds the design round
them. The combinational spares, the tie cells and the tie nets are marked
dont_touch at once, so that no repair resizes, moves, removes or uses them.
The spare flip-flops stay free of dont_touch until the clock tree is built,
since the tree builder does not take a dont_touch register as a sink, and
are marked before the repair stages. The padding rule, the reserved tracks,
the clock's layer share and the clock shields apply to the design with the
spares as to the rest.

``make spare_report`` checks the routed design against the group content
of the flow's settings: every group complete and the ``pclk`` row in
exactly two, every spare LOCKED and dont_touch, its inputs on its group's
tie nets and its output open by cell type as above, and every spare
flip-flop with its data input tied low and its clock from its own clock
pin through buffers and inverter pairs, on a ``clk`` chain or, for a
``pclk`` flip-flop, on chain 7 among ``pclk`` registers only. It prints the
reach of every type and that of the ``pclk`` flip-flops, and ends with
``spare report: PASS`` or ``FAIL``. The hand-off view ``spares.tsv`` lists
every spare with its cell, group, lower-left corner and the net on each
input.

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (run F6)
     - release 1.2 (run F7)
   * - placed cells, spares, taps and fill excluded
     - 37,015
     - 38,822
   * - spare cells
     - none
     - 848
   * - spare cell area
     - none
     - 104.3 um²
   * - utilization, macros included
     - 48.6%
     - 50.0%
   * - ``clk`` sinks
     - 12,429
     - 12,535 (106 spare flip-flops)
   * - ``clk`` insertion at SS, own clock report
     - 322.2 ps
     - 308.7 ps
   * - ``clk`` skew at SS, own clock report
     - 52.2 ps
     - 50.7 ps

Most of the added placed cells are hold buffers of the hold repair stage
(2,353 in run T6, whose routed design run F7 rebuilt byte for byte), not spares. The spares are not counted in the size
figure of about 35,000 placed instances (section Size).

Protocol model
==============

The link protocol and the router's input-to-output pipeline were
model-checked before the router's RTL was written. Two Murphi models are
run by ``make model``, which fails on an error, a time-out of five minutes
or a missing model checker.

The link model works on messages, one rule at a time. Two inputs share
output O, whose link leads to a downstream input, and a second output X
takes persistent frames only. Every link carries both classes with their
own credits and buffers. The model covers the wormhole lock, the latched
frame route, route writes with their refusal rules, and the enable. The
pipeline model takes one clock edge per rule for inputs N and W of node
(1, 1) and output E, with the head registers, stored routes, class select,
arbitration and the 4-cycle credit loop. A message that a state does not
expect is an error in both.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - model
     - size
     - states
     - result
   * - link
     - 2 inputs, outputs O and X, buffer depth 1 per class, one packet and
       one frame of 1 or 2 flits per input in each round
     - 1,589,220 in 54 s
     - no error, traffic always drains
   * - pipeline
     - 2 inputs, one output, wormhole depth 2, persistent depth 1, one
       packet and one frame per input in each round
     - 2,511,350 in 107 s
     - no error, no deadlock

Both check that credits are conserved on every link (counter, owed
credits, buffer and flits in flight add up to the depth), that no flit is
sent without a credit or into a full buffer, that each output has one
persistent winner, and that at most one enabled route names an output and
no other input names a latched one. At the downstream input each class
arrives unmixed and in order, with no packet starting inside another and
no flit lost or repeated. Frames are never split between outputs, discarded
traffic is never delivered, and every packet is delivered whole or dropped
whole once traffic drains. Deadlock is checked in both, and the link model
also proves that traffic can always drain.

Versions of the models with a step removed gave four counterexamples. A
route that is not latched lets a frame be rerouted between head and tail,
or stall when its route is disabled mid-frame. Without the held rule a
route can be written to an output that another input's frame holds.
Without the wormhole lock a second head leaves before the first packet's
tail. The bench run ``test=persistent`` covers the first three cases.
``test=links`` covers the fourth with two heads that meet at one output in
one cycle while the winner's tail is held back upstream.

The decisions taken while writing the models are stated in section Router.
Routes are stored with every wormhole flit, the first flit after a tail is
taken as a head, initial credits are returned once per reset from an owed
count, discards happen at the buffer head with one start of each kind per
cycle, and a frame's route is read and latched when its head leaves.

The models leave out the following.

* Buffer depths are 1 and 2, not 16 and 6, and throughput is not checked,
  although the pipeline model has the 4-cycle round trip.
* In the pipeline model the downstream frees each entry the cycle after it
  arrives, so only credit stalls occur. It has one route write per round of
  traffic and one output, so it changes routes only by enable and disable.
  Rerouting to another output is in the link model. Without these cuts it
  ran past five minutes, and its liveness property was dropped for the same
  reason.
* Only two inputs and at most two outputs are modelled. Tags, data, header
  lengths and the DMA engine are not, and malformed streams (missing head or
  tail bits) are not generated.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - value
   * - clock
     - ``clk`` 1.0 GHz at SS, 0.63 V, 100 C. ``pclk`` 100 MHz. Shift
       100 MHz.
   * - uncertainty
     - Setup 30 ps, hold 8 ps.
   * - port budgets
     - ``proc_*`` 400 ps, ``mesh_*`` 550 ps, ``apb_*`` 4.5 ns, in and out.
   * - clock tree
     - Insertion at most 350 ps, skew at most 80 ps.
   * - array wiring
     - With the array's wires on the reserved tracks: setup at least 0 at
       SS with them switching, hold at least 0 at FF in the hold case, the
       seam's hold allowance at least 5% of both tiles' insertion plus
       8 ps, and ``clk`` insertion at most 350 ps and skew at most 80 ps
       with their couplings counted twice (section Array wiring over the
       tile).
   * - spare cells
     - Every standard-cell site within 25 um of a spare of every type that
       each group carries, measured round the macros (section Spare
       cells).
   * - threshold voltage
     - SLVT at most 28% of instances.
   * - static IR drop
     - 2% per rail, 3 mW per SRAM.
   * - throughput
     - Six bank accesses per cycle with requests spread across banks. One
       flit per cycle on every mesh output, head flits included.
   * - latency
     - Load 5 cycles without conflict, at most 15 into an empty queue and
       25 behind another request. Persistent flit 3 cycles.
   * - size
     - About 35,000 placed instances plus eight SRAMs (first estimated at
       48,000, corrected after trial synthesis, see section Size).
   * - utilization
     - 46%, setting the outline at RTL freeze.
   * - 1.1 GHz grade
     - ``clk`` 909 ps at SS with ``mesh_*`` at 500 ps, every other target
       as above and the loaded view's timed at 909 ps, and the workload's
       energy at most 269.1 nJ, 3% above the 1.0 GHz grade's 261.3 nJ
       (section Speed grades).
