Design review
=============

The plan was reviewed before design work by readers who had no part in
it. They worked concrete cases through it and reported faults they
could show. Each row gives the failing case, its severity, the fix now
in the plan or the reason for none, and the test or run that covers it.
Rows R1 to R15 come from the first review and S1 to S5 from a second
reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lookup compares against a filling slot one cycle before the commit, misses and merges into the entry after its fill-buffer rows were freed and refilled, so it gets another block's entry.
     - serious
     - Rows are freed only when the entry retires, under the rule that keeps the entry live.
     - pipeline model (the R1 variant fails, the rule holds); bench ``test=basic``, 300 lookups of one block through its install with the fill buffer full behind it
   * - R2
     - INV_MASK and INV on both lanes in consecutive cycles share one mask register, so lane 0's INV uses lane 1's mask.
     - serious
     - The parser merges the two beats into one INV op carrying key and mask.
     - bench ``test=invalidate``, overlapping pairs on both lanes at offsets -3 to 3
   * - R3
     - A reset of one domain alone leaves the crossing pointers mismatched, since discarding 32 bursts outlasts a fixed-length reset.
     - serious
     - Request and acknowledge handshake; pointers held until acknowledged; minimum reset covers only synchronisers and pipeline.
     - bench ``test=core_reset``, ``test=axi_reset``, ``test=reset_min`` (each alone and together at the minimum length, from a random start)
   * - R4
     - During an AXI reset, a miss at the lane head blocks hits behind it until the lane fills and ``mst_hold`` rises.
     - serious
     - New misses get the error flag at once while the AXI side is down.
     - bench ``test=axi_reset``, long reset with hits and misses flowing
   * - R5
     - Synchronously reset handshake registers stay live for several edges after the reset falls, so AR and R transfers happen in reset.
     - serious
     - Port handshake registers use the asynchronous-reset flop, outside the chains.
     - bench ``test=reset_min`` sweeps; ``scripts/xcheck``
   * - R6
     - A hit and a miss answer of the same parity reach one 1R1W macro in one cycle, and one result is lost.
     - serious
     - ``mrs_ready`` with a small answer queue; hits win.
     - bench ``test=queues``, answers out of lane order beside hits
   * - R7
     - After FILL_ALLOC, hits turn every pseudo-LRU node towards the filling slot and the next allocation picks it again.
     - serious
     - A filling slot is never a victim; one install at a time.
     - bank assertion; bench ``test=replace``, back-to-back installs into a full bank under hits
   * - R8
     - In-order release makes every hit behind an outstanding miss wait, so 12 cycles cannot hold on a busy lane.
     - serious
     - Latency is defined for a hit with no bank conflict and no older result pending.
     - bench ``test=workload``: 8 cycles
   * - R9
     - Hold buffers on about 3,200 macro inputs, scan and the tree add thousands of cells after synthesis.
     - serious
     - Placed count estimated at synthesis and checked after the first tree and hold repair; macro clocks on the register tree.
     - runs p1 and p2 (counts before the tree); the count after the first tree and hold repair is still to be taken
   * - R10
     - Repeater flops on the far bank only break the fixed round trip.
     - minor
     - Any channel stage is added to every bank alike.
     - run p2: dispatch into ``u_bank3`` has +397 ps at the top, so no channel stage is needed
   * - R11
     - A younger lookup in slot 0 beside an older INV in slot 1 compares before the clears.
     - minor
     - Slot 0 always carries the older op; the younger sees the older INV's clears.
     - bench ``test=invalidate``, INV and lookup in one cycle in both lane orders
   * - R12
     - One op per bank per cycle forbids INV beside a lookup, and a FILL_WRITE blocks unrelated macros.
     - minor
     - One tag-using op and one op per macro per bank per cycle.
     - bench ``test=basic``, an install into a bank that is hit every cycle
   * - R13
     - The quota check at admission has no input in ``u_miss``.
     - minor
     - The bank keeps counts and victim choice; at-quota flags reach ``u_miss`` on ``qst_`` ports present in the base.
     - final drop's quota tests
   * - R14
     - A TABLE_BASE of 0x100 makes a burst cross a 4 KB page.
     - minor
     - Bits 8 to 0 of TABLE_BASE read as zero.
     - bench ``test=config``, unaligned TABLE_BASE then a miss
   * - R15
     - The plan's utilization is not signoff's ``utilisation_pct``.
     - minor
     - Our floorplan check measures standard-cell area over core less macros; both are recorded.
     - floorplan check in CI
   * - S1
     - The AXI side clears its write pointer as the request rises; the pointer crosses a cycle before the request and the core takes a half-written block as complete.
     - serious
     - Request first, pointers unchanged until acknowledged, then cleared with their synchronised copies.
     - both models (the ordering variant fails); bench ``test=axi_reset``, reset swept over a half-written block
   * - S2
     - A miss waiting in the replay queue for a free entry during an AXI reset takes a freed entry, its AR is lost, and its lane hangs.
     - serious
     - The error flush covers staging and the replay queue; no allocation or AR until the handshake ends.
     - bench ``test=queues``, 64 misses with every entry busy, then an AXI reset
   * - S3
     - An AXI reset during an install leaves a bank slot filling for good.
     - serious
     - A started install ends with a stale FILL_COMMIT that passes the tag stage before the acknowledge.
     - bench ``test=reset_min``, AXI reset swept across an install, then installs to the same bank
   * - S4
     - A malformed packet cannot be dropped whole, since its earlier beats already took effect.
     - minor
     - The unit of acceptance is one register beat or one INV_MASK and INV pair; only the faulty unit is rejected.
     - bench ``test=config``, malformed units
   * - S5
     - The quota kept wholly in the bank leaves ``u_miss`` near 49% at the final drop while banks overshoot 55%.
     - minor
     - Quota logic shared between banks and ``u_miss`` via the ``qst_`` ports; each outline sized from its own final content.
     - ``qst_`` ports in the base RTL; outline sizing at RTL freeze (not done yet)
