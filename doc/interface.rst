=====================
dmr_node interface
=====================

The node has four processor ports, four mesh links, an APB slave, two clocks
with their resets, and the scan ports. In the tables below ``X`` stands for
each of ``n``, ``e``, ``s`` and ``w``, the side of the node on which the port
or link lies. Every signal is active high except ``rst_n`` and
``presetn``.

Ports
=====

The budget is the delay outside the node that the port must allow, as an
input delay before the pin or an output delay after it, counted from the
mean clock arrival at the node's registers. Budgets apply in mode ``func``.
In mode ``shift`` every port is given 5.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 6 48 12

   * - name
     - dir
     - width
     - clock
     - description
     - budget
   * - ``proc_X_req_valid``
     - in
     - 1
     - clk
     - A request is presented.
     - 400 ps
   * - ``proc_X_req_write``
     - in
     - 1
     - clk
     - 1 for a write, 0 for a read.
     - 400 ps
   * - ``proc_X_req_addr``
     - in
     - 11
     - clk
     - Word address. Bits [2:0] select the bank and bits [10:3] the row.
     - 400 ps
   * - ``proc_X_req_wdata``
     - in
     - 64
     - clk
     - Write data, one word of two complex 16-bit samples. Ignored for a
       read.
     - 400 ps
   * - ``proc_X_req_ready``
     - out
     - 1
     - clk
     - The port accepts a request at the next edge. Driven from a register
       and closed by the reset synchronizer.
     - 400 ps
   * - ``proc_X_rsp_valid``
     - out
     - 1
     - clk
     - High for one cycle for each read, in request order.
     - 400 ps
   * - ``proc_X_rsp_rdata``
     - out
     - 64
     - clk
     - Read data. Meaningful only while ``proc_X_rsp_valid`` is high.
     - 400 ps
   * - ``mesh_X_in_valid``
     - in
     - 1
     - clk
     - A flit is present on the incoming link.
     - 550 ps
   * - ``mesh_X_in_data``
     - in
     - 64
     - clk
     - Flit data.
     - 550 ps
   * - ``mesh_X_in_side``
     - in
     - 8
     - clk
     - Flit sideband (head, tail, class, tag).
     - 550 ps
   * - ``mesh_X_in_credit``
     - out
     - 2
     - clk
     - Credits returned to the upstream node. Bit 0 is class 0, bit 1 is
       class 1. Driven from a register and closed by the reset
       synchronizer.
     - 550 ps
   * - ``mesh_X_out_valid``
     - out
     - 1
     - clk
     - A flit is present on the outgoing link.
     - 550 ps
   * - ``mesh_X_out_data``
     - out
     - 64
     - clk
     - Flit data.
     - 550 ps
   * - ``mesh_X_out_side``
     - out
     - 8
     - clk
     - Flit sideband.
     - 550 ps
   * - ``mesh_X_out_credit``
     - in
     - 2
     - clk
     - Credits from the downstream node, bit 0 class 0, bit 1 class 1.
     - 550 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 select, enable and direction.
     - 4.5 ns
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address. Bits [1:0] are ignored.
     - 4.5 ns
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data.
     - 4.5 ns
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, 0 for every access that ends with PSLVERR.
     - 4.5 ns
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Ends the access. Low while the pclk domain is in reset.
     - 4.5 ns
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - The access was refused (see section APB).
     - 4.5 ns
   * - ``clk``
     - in
     - 1
     - 
     - Node clock, 1.0 GHz in ``func`` and 100 MHz in ``shift``.
     - 
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``.
     - 
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low, synchronized inside.
     - 
   * - ``presetn``
     - in
     - 1
     - async
     - Reset of the ``pclk`` domain, active low, synchronized inside.
     - 
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable. Held at 0 in ``func``.
     - 5.0 ns (``shift``)
   * - ``scan_in``
     - in
     - 8
     - clk, pclk
     - Scan chain inputs. Bits 0 to 6 feed ``clk`` chains, bit 7 the
       ``pclk`` chain.
     - 5.0 ns (``shift``)
   * - ``scan_out``
     - out
     - 8
     - clk, pclk
     - Scan chain outputs, numbered as ``scan_in``.
     - 5.0 ns (``shift``)

Until the chains are stitched in the layout, ``scan_out`` is driven low and
``scan_in`` is not read.

Processor port
==============

A request is transferred at a rising edge of ``clk`` at which both
``proc_X_req_valid`` and ``proc_X_req_ready`` are high. Ready comes from a
register and never depends on valid in the same cycle, so the processor may
present, hold or withdraw a request in any cycle. The port holds two
requests. Ready falls when both entries are taken and rises again in the
cycle after one of them has been granted a bank.

A read accepted at edge *t* without a bank conflict returns its data with
``proc_X_rsp_valid`` high in the cycle that follows edge *t* + 3, and the
processor captures it at edge *t* + 4. Counted from the processor's launch
edge (*t* - 1) to its capture edge, a load takes 5 cycles. A bank conflict
delays the response by the number of cycles that the request waits for its
bank. A request waits at most 10 cycles once it is at the head of the queue
(the specification, section Bank crossbar), so a load takes at most 5
cycles plus 10 for each request in or ahead of it in the queue. That is 15
cycles into an empty queue and 25 behind another request. In release 1.2
and earlier the bound holds only while software keeps the ring rule in
section Concurrent requests. From release 1.3 it holds without a rule.

Responses come back in request order, one for each read. Writes have no
response. A port issues its requests to the banks in order, so a read that
follows a write to the same word from the same port returns the written
data. There is no back-pressure on responses.

Link protocol
=============

Flits and classes
-----------------

A link carries one flit per cycle in each direction: ``valid``, 64 data bits
and 8 sideband bits. Data and sideband are ignored while valid is low. The
router passes the data and sideband of every flit unchanged.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - side bit
     - meaning
   * - 0
     - Head. Marks the head flit of a wormhole packet or the first flit of a
       persistent frame.
   * - 1
     - Tail. Marks the last flit of a packet or frame. A one-flit persistent
       frame has both head and tail set.
   * - 2
     - Class. 0 for wormhole traffic, 1 for persistent traffic.
   * - 7:3
     - Tag. Set by the sending DMA engine on every flit of a block and
       recorded by the receiving one.

Each class has its own buffer at every input and its own credit bit. A
sender may launch a flit of class *c* only while it holds a credit of class
*c*, and it spends that credit on the launch. A receiver returns one credit
of class *c* by holding bit *c* of its credit output high for one cycle.
Both bits may be high in the same cycle. A credit input is captured at every
edge and counted whether or not the node is enabled.

Credit counters start at zero after a ``clk`` reset. When the router is
enabled (register CTRL), every input returns its depth, starting in the
second ``clk`` cycle after the CTRL write is performed, one credit per cycle
on each bit, and then one credit for each flit that leaves its buffer.
Returns that are due together are queued and sent on later cycles, never
lost. The depths are ``WH_DEPTH`` flits for class 0 (16 unless the node is
built with another value from 8 to 16) and 6 flits for class 1. Between one
``clk`` reset and the next the initial credits are returned exactly once.
The counts stay correct only if both nodes of a link are reset together,
as the integration notes, section Clocks and resets, require.

Wormhole packets
----------------

A wormhole packet is a head flit followed by 1 to 32 payload flits, the
last of which carries the tail bit. The head flit's data holds:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - data bits
     - field
   * - 1:0
     - Destination x.
   * - 3:2
     - Destination y.
   * - 5:4
     - Source x.
   * - 7:6
     - Source y.
   * - 18:8
     - Destination word address of the first payload word.
   * - 24:19
     - Payload length in words, 1 to 32.
   * - 63:25
     - Zero.

East is +x and north is +y. A node routes a head by comparing the
destination with its own coordinates (register NODE), x first:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - condition
     - output
   * - destination x greater than own x
     - east
   * - destination x less than own x
     - west
   * - x equal, destination y greater than own y
     - north
   * - x equal, destination y less than own y
     - south
   * - both equal
     - local (the node's DMA engine)

The first class 0 flit that arrives after a tail, or after reset, is taken
as a head whatever its head bit. The head bit of any later flit before the
tail is ignored, and the flit is forwarded as payload. Once a head has won
an output, the output is locked to its input until the tail has passed. The router forwards
by the tail bit and never reads the length field. Flits of one packet may
be separated by idle cycles and by persistent flits, but never by flits of
another wormhole packet.

A head whose route is the port it arrived on is discarded with the rest of
its packet up to the tail, its credits are returned, and WRONG_WAY counts
it. A packet that the local DMA engine sends to its own node is therefore
discarded in the same way.

Persistent frames
-----------------

Persistent traffic has no header. A frame is a run of class 1 flits from a
head flit to a tail flit, every one of them payload, and the first class 1
flit after a tail or after reset starts a frame. The receiving node reads
the route of the input the frame arrives on from register PROUTE\_\ *i*
when the frame's head leaves the input buffer, and holds it until the tail
(the latched route). A route written during a frame therefore takes effect
at the next frame.
A frame whose head meets a route with EN = 0 is discarded up to its tail,
its credits are returned, and FRAME_DROP counts it.

An output with a persistent flit waiting and a credit of class 1 always
sends that flit ahead of any wormhole flit. An input offers its persistent
head whenever that flit can leave and its wormhole head otherwise, so a
blocked packet never holds up a frame. Each persistent flit is captured by
the next node 3 cycles after the previous node launched it, whenever its
output holds a persistent credit. Note that a frame that runs at full rate
holds off any wormhole packet locked to the same output for as long as it
lasts.

Frames arriving at the local output are written into the receive ring (see
RING_BASE and RING_SIZE). Frames sent by the DMA engine enter the router at
the local input and follow PROUTE_4.

APB
===

The slave follows APB3. An access starts with ``apb_psel`` high and
``apb_penable`` low, and ends at the first edge in the access phase at
which ``apb_pready`` is high. Each access crosses into the ``clk`` domain
and back, so it takes a few wait states. Their number is not fixed, and
software must not rely on it. ``apb_pslverr`` is high with ``apb_pready``
for an access that was refused. A refused access has no effect, and a
refused read returns 0. The one exception is an access held through a
``pclk`` reset, which may have been performed once before the reset took
effect (section Concurrent requests).

An access is refused in these cases:

* the address is unmapped,
* a write to a read-only register, or a read of a write-only one,
* a write that breaks a rule of its register, as given below,
* an access held through a ``pclk`` reset, or one whose setup phase comes
  early after it (specification, section Reset, ``pclk`` reset table, row
  APB),
* the ``clk`` domain is in reset or has just left it (see the specification,
  section Reset).

Register map
============

Registers are 32 bits wide at byte addresses, in the ``clk`` domain. Bits
not listed read as 0 and are ignored on a write. All reset values are those
after a ``clk`` reset. A ``pclk`` reset leaves every register unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - [31:0] 0x444D_5201.
   * - 0x004
     - CTRL
     - RW
     - [0] ENABLE, reset 0. Writing 1 enables the router. Writing 0 while
       ENABLE is 1 is refused. Writing 0 while it is 0, or 1 while it is 1,
       is accepted and changes nothing.
   * - 0x008
     - NODE
     - RW
     - [1:0] X, [3:2] Y, reset 0. A write is refused while ENABLE is 1 or
       while any PROUTE\_\ *i* has EN = 1.
   * - 0x00C
     - HELD
     - RO
     - [4:0] one bit per output port, set while the port is held by a
       latched persistent frame of some input.
   * - 0x010 + 4 *i*
     - PROUTE\_\ *i*
     - RW
     - Persistent route of input *i* (0 n, 1 e, 2 s, 3 w, 4 local). [0] EN,
       [3:1] OUT, both reset 0. Read only: [8] LATCHED, set while a frame is
       in progress on input *i*, 0 while a frame of input *i* is being
       discarded, and [11:9] the latched output, 0 when
       LATCHED is 0.
   * - 0x030
     - WRONG_WAY
     - RW
     - [15:0] wormhole packets discarded for leaving by their own input,
       saturating at 0xFFFF, reset 0. Any write clears it.
   * - 0x034
     - FRAME_DROP
     - RW
     - [15:0] persistent frames discarded at a disabled route, saturating at
       0xFFFF, reset 0. Any write clears it.
   * - 0x040
     - TXD_SRC
     - RW
     - [10:0] source word address of the next descriptor, reset 0.
   * - 0x044
     - TXD_DST
     - RW
     - [10:0] destination word address, [13:12] destination X, [15:14]
       destination Y, reset 0.
   * - 0x048
     - TXD_PUSH
     - WO
     - [11:0] LENGTH in words, [16] CLASS, [24:20] TAG. A write pushes the
       descriptor {TXD_SRC, TXD_DST, LENGTH, CLASS, TAG} into the transmit
       queue. Refused if four descriptors are waiting, or LENGTH is 0 or
       above 2048.
   * - 0x04C
     - TX_STATUS
     - RO
     - [2:0] descriptors waiting, 0 to 4, not counting the block being
       sent. [8] BUSY, set while a block is being sent or its last flit has
       not yet reached the router. The channel takes the oldest descriptor
       whenever it is free, also while the router is disabled. It is free
       once it has queued every flit of the block before it, up to two
       flits before they reach the router.
   * - 0x050
     - RING_BASE
     - RW
     - [10:0] first word of the receive ring, reset 0. A write also moves
       the ring pointer to the base. From release 1.3 a write is refused
       while any PROUTE\_\ *i* of inputs 0 to 3 has EN = 1 and OUT = 4, and
       while a frame is still arriving at the local port (section Moving
       the receive ring). Release 1.2 refuses neither.
   * - 0x054
     - RING_SIZE
     - RW
     - [11:0] ring size in words, reset 2048. Refused unless the value is a
       non-zero multiple of 8 and at most 2048, and from release 1.3 also
       in the cases given for RING_BASE. A write also moves the ring
       pointer to the base.
   * - 0x058
     - RING_PTR
     - RO
     - [10:0] address of the next persistent word, reset 0.
   * - 0x060
     - RX_STATUS
     - RO
     - Oldest receive record. [0] VALID, [1] CLASS, [3:2] SRC X, [5:4] SRC
       Y, [10:6] TAG, [22:11] LENGTH, [23] ERROR. All fields read 0 when
       the queue is empty.
   * - 0x064
     - RX_POP
     - WO
     - Any write removes the oldest record. Refused if the queue is empty.
   * - 0x068
     - RX_LEVEL
     - RW
     - [2:0] records waiting, 0 to 4, read only. [8] OVERFLOW, reset 0, set
       when a record was dropped. Writing 1 to bit 8 clears it.

Every other address from 0x000 to 0xFFF is unmapped.

Route writes
------------

A write to PROUTE\_\ *i* with EN = 0 is always accepted. A write with EN = 1
is refused when any of these hold:

* OUT is greater than 4,
* OUT equals *i*,
* OUT is a mesh port that faces off the 4x4 mesh at the coordinates in NODE
  (west at X = 0, east at X = 3, south at Y = 0, north at Y = 3),
* another input *j* has EN = 1 and OUT\ :sub:`j` equal to OUT,
* output OUT is held by a latched frame of another input *j*.

The off-mesh rule is checked against NODE at the time of the route write,
so NODE must be written before the routes. NODE cannot change while any
route is enabled, so an enabled route never comes to face off the mesh. A node therefore never loops a
frame back to its own input, and the local DMA engine cannot send a frame
to its own receive ring.

Transmit descriptors
--------------------

A class 0 block leaves as wormhole packets of at most 32 payload words.
Every head carries the destination node from TXD_DST, the node's own
coordinates as source (those in NODE when the head is sent), and the destination address of its packet's first
word. A class 1 block leaves as one persistent frame through the local
input and follows PROUTE_4. The destination fields of a class 1 descriptor
are not used. Every flit of a block carries the descriptor's TAG. Source
and destination addresses wrap at the end of memory (word 2047 is followed
by word 0). Descriptors may be pushed while the router is disabled and are
sent once it is enabled.

Receive records
---------------

The DMA engine writes wormhole payload from the head's address upwards and
persistent payload at the ring pointer. The ring pointer advances by one
for each persistent word and returns to RING_BASE after RING_SIZE words.
A ring that reaches word 2047 continues at word 0. At each tail a record is
pushed into a four-entry queue:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - field
     - content
   * - CLASS
     - Class of the packet or frame.
   * - SRC X, SRC Y
     - Source node from the head flit. 0 for a frame.
   * - TAG
     - Tag of the head flit or of the frame's first flit.
   * - LENGTH
     - Payload words received, saturating at 4095.
   * - ERROR
     - Class 0 only. Set when LENGTH differs from the head's length field.
       The payload is written as received.

A record pushed into a full queue is dropped and sets OVERFLOW.

Moving the receive ring
-----------------------

RING_BASE and RING_SIZE are two writes. From release 1.3 each of them is
refused with PSLVERR, has no effect and leaves RING_PTR as it was, while any
PROUTE\_\ *i* of inputs 0 to 3 has EN = 1 and OUT = 4, or while a frame is
still arriving at the local port, which lasts while HELD[4] is set and
until two cycles after the frame's tail has left its input buffer. This is
a change from release 1.2. There a ring write with such a route enabled and
no frame arriving was legal, and from release 1.3 it is refused, again on
every retry, until the route is disabled or turned to a mesh output. The
specification, section Refused ring writes, gives the window cycle by
cycle. Release 1.3 made this refusal as a metal change on release 1.2's
layout, and from release 2.0 it is part of the RTL, with the same behaviour
at the ports.

The ring is moved in these steps, in every release:

#. Write PROUTE\_\ *i* with EN = 0 for every input *i* whose route has
   OUT = 4. A frame already latched runs on to its tail.
#. Read HELD until bit 4 is 0.
#. Read and pop the receive records until the last frame's record has been
   taken, or until the queue is empty with OVERFLOW set, since that record
   may have been dropped. The record is pushed as the tail's word is written, so nothing of
   the frame is left in the node once it can be read.
#. Write RING_BASE and RING_SIZE, and check PSLVERR on both. From release
   1.3 a route into the local port enabled between the two writes makes the
   second one refused, and the steps are then repeated from the first.
#. Write the routes back with EN = 1.

A frame whose head arrives while its route is disabled is discarded and
counted in FRAME_DROP, so the senders must be held off for the move if no
frame may be lost. In release 1.2 and earlier no frame arrives while the
registers are written, so the move also keeps the ring rule of section
Concurrent requests.

Concurrent requests
===================

Where two requests meet on one word, register or resource, the outcome is
as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Two requesters on one word in one cycle
     - Served one per cycle in grant order, the DMA write port first and the
       others in round robin. The order is free for software.
   * - DMA engine and a processor on one word
     - As above. A DMA transfer's timing at the banks is not visible to
       software, so the order is free. Every 64-bit access is whole, so
       each word read holds either the old or the new value.
   * - Overlapping copies (a block read while a packet, frame or processor
       writes the same words)
     - Each word read holds the old or the new value of that word. The
       order between words is free.
   * - Route write during a frame on the same input
     - Accepted if the rules allow it. Takes effect at the next frame.
   * - Route write while a frame's head waits in the input buffer
     - The head takes the route in force in the cycle it leaves. A head at
       a disabled route whose route is enabled in the same cycle may leave
       or be discarded, whole either way. The order is free.
   * - Route write naming an output held by another input's latched frame
     - Refused with PSLVERR. HELD shows which outputs are held.
   * - Two inputs' routes naming one output
     - The second write with EN = 1 is refused.
   * - Clearing write to WRONG_WAY or FRAME_DROP in the cycle of a discard
     - The counter reads 1 afterwards. No discard is lost.
   * - Discards on several inputs at once
     - They start one a cycle for each kind, so each counter rises by the
       number of discarded packets or frames.
   * - Descriptor push to a full queue
     - Refused with PSLVERR. The queue is unchanged.
   * - Status push to a full queue
     - The record is dropped and OVERFLOW is set. The pop takes effect in
       the cycle after the RX_POP access cycle, and a push in that cycle is
       kept.
   * - OVERFLOW cleared in the cycle of a drop
     - The clear acts in the cycle after its access cycle, and a drop in
       that cycle leaves OVERFLOW set.
   * - Ring register write while a route into the local port is enabled
     - From release 1.3 refused with PSLVERR and no effect, whether or not a
       frame is arriving, for as long as the route stays enabled with
       OUT = 4. Release 1.2 and earlier accept it when no frame is
       arriving.
   * - Ring register write during a frame
     - From release 1.3 refused while the route is enabled, and after it is
       disabled until the cycle in which the tail's word is written, two
       cycles after the tail leaves its input buffer. Release 1.2 and
       earlier accept it, and the following words of the frame are written
       from RING_BASE. Two ring words can then fall on one bank back to
       back, which breaks the 10-cycle bank wait.
   * - Ring register write between two frames
     - From release 1.3 accepted only with every route into the local port
       disabled and the earlier frame's last word written. The next frame's
       head can leave only after a route is
       enabled again, so its first word comes at least 63 cycles after the
       last word at the old pointer, and the 10-cycle bank wait holds.
       Release 1.2 and earlier accept the write with the routes enabled. A
       head that follows within a few cycles can then put its word on the
       bank of the earlier frame's last word four cycles later, and a
       processor can wait 11 cycles for that bank. For those releases
       software writes RING_BASE and RING_SIZE only while no persistent
       frame is arriving at the local port, as the steps in section Moving
       the receive ring ensure.
   * - A route into the local port enabled between the RING_BASE and
       RING_SIZE writes
     - From release 1.3 the second write is refused, so software checks
       PSLVERR on both. In release 1.2 and earlier both are accepted. A
       frame that starts between them is written with one new and one old
       value, and its words can land outside the intended ring.
   * - Ring register write cut by a ``pclk`` reset
     - As for any access held through the reset, it may have been performed
       once and its PSLVERR is lost. With a route into the local port
       enabled it had no effect either way.
   * - CTRL written 0
     - Refused with PSLVERR while ENABLE is 1. ENABLE is cleared only by a
       ``clk`` reset, so credits are never returned twice.
   * - NODE written while the router or any persistent route is enabled
     - Refused with PSLVERR.
   * - APB access during a ``clk`` reset
     - Completes with PSLVERR and no effect.
   * - APB access during a ``pclk`` reset
     - ``apb_pready`` stays low while the reset lasts. An access phase held
       through the reset is refused with PSLVERR in its first cycle after
       the reset and is not performed after it. It may have been performed
       once before the reset took effect.
   * - APB access overlapping the start of either reset
     - Performed once or not at all, never twice. See the specification,
       section Reset.
