Run M1: the two surviving mutants proved equivalent
===================================================

The sign-off's mutant check leaves two mutants alive in runs F2 and F3, both
taken as unobservable at the ports:

* 17 (all): the descriptor queue's length check ``length_ok`` stuck at 1,
* 108 (control): bit 1 of the receive channel's wormhole buffer write
  pointer stuck at 1.

Equivalence tool
----------------

The equivalence tool compared the RTL with each mutated copy, sequentially
from reset with ``scan_en`` at 0, on the whole node and with the router, bank
crossbar, processor ports and APB bridge as black boxes. Every whole-node run
ended undecided (exit 2, no relation between the registers found, after 9 to
13 minutes). With the boxes, mutant 17 stayed undecided, also with registers
chosen after reset and with an invariant hint, and mutant 108 gave a
difference at a box pin (DMA write data, which the bank reads only with a
grant). An undecided result is not a pass, so the tool's lines are kept as a
log excerpt beside the tool's make include.

Unit proofs
-----------

``make mutant_proofs`` (57 s) applies each patch from ``tests/mutants`` to a
copy of the RTL and proves the original and the mutated unit equal on a
miter with the formal front end of the open tools:

.. list-table::
   :header-rows: 1

   * - mutant
     - miter
     - method
     - result
   * - 17
     - one register file driving the original and the mutated descriptor
       queue, queue outputs compared in every cycle
     - property-directed reachability
     - PASS in 18 to 23 s
   * - 108
     - receive channel and status queue, original against mutated, wired as
       in the DMA engine, with the reachable-state invariants asserted and
       proved with the outputs
     - k-induction, depth 6
     - PASS in 23 s

Mutant 17 is redundant because the register file pushes a descriptor only
after its own length check passes, so every pushed length lies from 1 to
2,048 words. Mutant 108 cannot matter because the wormhole and persistent
buffers together take at most one flit per cycle and drain one per cycle,
so the extra slots that the stuck bit writes are never still to be read.

Both proofs were seen to fail on a bad variant: with ``length_ok`` stuck at
0 (an observable mutant) the first gives a counterexample at step 5, and
with the write pointer forced to one slot the second fails its base case.

Limits
------

The proofs are at unit level. The step up to the node's ports rests on the
argument that the rest of the design is unchanged and meets each unit only
at its ports. In the first miter the register file reads its queue level
from the original queue. Both copies start alike with ``rst_sync_n`` low in
the first cycle and ``scan_en`` at 0. The clock gates are read through a
latch model of the kit's cell written for the proof, and the receive
channel's three built-in assertions are left out of the second.
