Design review
=============

The plan was reviewed before design work by readers who had no part in
it. They worked concrete cases through it and reported faults they
could show. Each row gives the failing case, its severity, the fix now
in the plan or the reason for none, and the test or run that covers it.
Rows R1 to R15 come from the first review and S1 to S5 from a second
reading of the plan. Rows Q and F come from a review of the final
drop's quota and of the bank's floorplan at 54.8 um. Rows H come from
two reviews of dispatch under the miss partition's hold: one of the rule
against the requirements and the plan, and one of its RTL.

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
   * - Q1
     - The quota as specified sits almost wholly in the banks. A bank adds a 4-bit class for each of 32 slots, 16 six-bit counts, 16 six-bit quotas, 16 flags and the recount turn, about 350 scan flops (126 um2 at 0.3645 um2 each), plus the recount, the compares and the class walk (about 1,000 gates), about 230 um2 or 13% of a bank. ``u_miss`` adds the 64 flag copies and at most a 4-bit class per entry, about 150 um2 or 2%. The frozen outlines add 8% to each (141 um2 to a bank, 498 um2 to ``u_miss``), so ``u_miss`` at 89.2 x 175 um lands near 50% instead of 53%, and a bank at 54.8 um lands near 57%.
     - serious
     - Size each outline from a count of the quota as specified, not a uniform 8%. ``u_miss`` then needs about 85 um for 53%, with its base near 52%, and a bank about 2,000 um2 of cells. The plan's RTL freeze section records the split.
     - the final drop's bank at global route, 2,169 um2 with taps and 53.8% at 58 x 175 um (run r5_quota); not yet measured for ``u_miss``
   * - Q2
     - QUOTA_3 is 2. Class 3 installs blocks A and B in bank 1, and the other 30 slots hold blocks of other classes that keep hitting. Class 3 traffic then moves to blocks C and D of bank 1. Each miss to C or D is fetched, finds ``qst_full[3]`` high at the check, is passed over and is answered uncached. No install reaches bank 1, so nothing evicts A or B, and class 3 misses on C and D for as long as the traffic lasts. The bank's own-block victim (case 2), which the requirements name first, is reached only in a quota-write race.
     - serious
     - Start an admitted install of a class at quota and let the bank take its victim among the class's own blocks. Pass over only a class whose quota is 0. If declining at quota is kept instead, the interface and the integration notes state the lock-out so that the customer approves it knowingly.
     - pipeline model (a class never holds more blocks than its quota, and no install starts for a class with quota 0); bench ``+quota=traffic`` (a class at quota 4 moving through 24 new blocks of one bank) and the other quota steps for installs at quota, all passing at 48fa691
   * - Q3
     - QUOTA_5 is 3, bank 0 holds A and B of class 5 (count 2), and an install of C of class 5 has passed the check. An INV clears A, and then QUOTA_5 is written to 2. At C's FILL_ALLOC, five cycles after the INV, class 5 has not been recounted, so its count is still 2 and ``qst_full[5]`` is high. Case 2 evicts B, the class's only valid block, while A's slot is free, and class 5 ends with one block under a quota of two. The recount made in the FILL_ALLOC cycle would give 1, but the decision reads the flag register, which comes from earlier counts. Whether B survives depends on the recount phase, which no port shows.
     - minor
     - Decide case 2 from the recount of the FILL_ALLOC cycle (the class's valid blocks before the INV against QUOTA_c) instead of ``qst_full``. Otherwise the interface must allow either victim within 18 cycles of a block leaving. This matters more if Q2's fix makes case 2 the normal path.
     - pipeline model (the VICTIM_FROM_COUNT variant, which decides from the count register, fails with an own block taken while the class is below its quota); bank assertion that a FILL_ALLOC at quota has one block of its class as victim; bench ``+quota=meet`` (an INV swept across the FILL_ALLOC) and ``+quota=victim`` (a quota write swept across the last beat), passing at 48fa691
   * - Q4
     - The quota's timing rules are given at internal instants: the check "when the block is picked for install", a block counting in checks "up to 24 cycles after it left", and a quota write counting after "its configuration result has left", a latency the interface does not give. With QUOTA_5 at 1 and block A of class 5 in bank 0, an INV of A is accepted while the last beats of a class-5 fetch of C (bank 0) arrive. Whether C is cached, and so whether later lookups of C hit, depends on when ``u_miss`` picked it, so the testbench cannot tell a correct result from a wrong one.
     - minor
     - State each window at the ports, from the acceptance of the INV or REG_WRITE to the handshake of the fetch's last R beat, with either outcome allowed inside a stated number of cycles and one outcome outside it. Give the latency of a configuration result.
     - windows in Yecla-PTC interface, "Quota timing at the ports"; bench sweeps of an INV and of quota writes (3 to 2, to 0, 0 to 1) across the last beat of a fetch, each switching inside its window, passing at 48fa691
   * - F1
     - The kit's 256x128 macro has every pin on one M4 edge: read data from 0 to 37 um above its south end, write data from 39 to 76 um, then address, enables and clock up to 84 um. With the upper macros from about 89 um up, the bank's north third (above 116.7 um) holds about 171 pins of an unflipped upper macro (32 read, 128 write, 11 address and control) but about 188 of a flipped one (128 read, 60 write). The flip raises the macro pins there from about 342 to 376 and moves the upper macros' entry selects into the same region, which reached 85 to 100% density in r2 and failed legalization at 54.8 um.
     - serious
     - Keep the 62 um outline until a run at 54.8 um with this arrangement passes global route with the north third below r2's density and congestion. Orientation cannot relieve that region, since each wall carries the same pins per um whichever way the macros face.
     - run r4: at 54.8 um the flipped macros cut r2's arrangement from 4,459 to 785 congested gcells but did not converge, so the bank stands at 58 um (``ptc_bank:goals:die_area_um2`` in ``signoff/pending``)
   * - F2
     - The write-data pins of all four macros lie on the two walls of the 17 um column between 41 and 134 um, so one beat register copy per pair saves at most the 17 um crossing. The second copy adds 256 scan flops (93 um2) and eight clock gates to a bank whose 54.8 um outline gives exactly 55% for 1,912 um2 of cells in 3,480 um2, so the bank lands near 58%. Where a copy's bit drives a single macro pin, each of the 512 nets needs its own hold delay, since a flop beside the pin has 35 to 45 ps from clock to output at FF against the macro's 50 ps hold and 8 ps uncertainty.
     - serious
     - Keep one beat register at mid-column. If the columns hold macros 0 and 2 and macros 1 and 3, split the register into the 128-bit half that each column writes instead of copying it. If two copies stay, each gets its own eight gates, because shared gates would span both walls and bring back the deep branch that the plan removed, and the outline counts their flops.
     - run r4 (``r4_split``, ``r4_regions``): the copy made global route worse and crowded the column, and the bank went back to one beat register at fa8832f
   * - F3
     - The plan's Floorplan section places the west pair MY and the east pair R0, and the CI floorplan check holds the placed design to the macro orientations. With the upper macros at R180 (west) and MX (east) the check fails on every bank, or, if it is loosened, no longer checks them.
     - minor
     - Change the plan and the check's expected orientations together: lower west MY, upper west R180, lower east R0, upper east MX. The kit's LEF allows them (SYMMETRY X Y R90).
     - floorplan check in CI
   * - F4
     - The plan's RTL freeze section freezes the bank at 62 x 175 um and the die at 434.2 um, and the final drop keeps every outline and pin position. Moving only the final drop to 54.8 um breaks the requirement that its outlines and pin positions match the base exactly.
     - minor
     - Apply the change to both revisions and rebuild the base. The freeze table then gives the bank 54.8 x 175 um and the die 30 + 89.2 + 4 x 54.8 + 5 x 12 + 7 = 405.4 um by 198.97 um, a ratio of 2.04.
     - the base is rebuilt at 58 um in run r4; to be written: the final drop's ``[frozen]`` outline and pin checks against the base's final database
   * - F5
     - The plan's RTL freeze section calls 5,618 um2 and 2,341 um2 the free area of a bank and of ``u_miss``, but they are the macro boxes (4 x 16.72 x 84 um is 5,618 um2). At 54.8 um the bank's free area is 52.64 x 172.84 less 5,618, or 3,480 um2. Read as written, 1,912 um2 in 5,618 um2 gives 34%, not 55%.
     - minor
     - Give both figures: macro boxes 5,618 and 2,341 um2, free area 3,480 um2 in a 54.8 um bank, 4,725 um2 at 62 um and 12,703 um2 in ``u_miss`` at 89.2 um.
     - floorplan check in CI (it measures utilization directly)
   * - H1
     - While lane 1 misses on a new block in every cycle, ``mst_hold`` is high in about 99% of cycles. No lookup is dispatched under the hold and no beat passes an older beat of the other lane, so a lone hit on lane 0, with no older result on its lane and its bank untouched by lane 1, leaves 525 to 1,148 cycles after acceptance against 12.
     - serious
     - Lookups are dispatched under the hold and marked held. A held lookup that misses goes to its lane's retry queue and is dispatched again once the hold is low. A lane dispatches under the hold only while it has fewer than eight held lookups, and a beat may pass waiting beats of the other lane but never an older INV or REG_WRITE.
     - bench ``test=workload`` followed by ``hit_latency``: 40 lone hits beside lane 1's misses leave at *e* + 8 (525 to 1,148 cycles on the previous revision)
   * - H2
     - A lookup of block X dispatched under the hold misses while X's fetch is under way. It is dispatched again after X's entry has retired, so it starts a second fetch, or hits once X is installed. The interface promised one fetch for a second miss during a fetch and for the same block on both lanes in one cycle.
     - serious
     - The interface specification says that a lookup that misses under the hold looks for a fetch when it is dispatched again, and both rows of "Where requests meet" allow a second fetch or a hit.
     - reference model of the bench, which accepts a fetched result only after a successful fetch of the block
   * - H3
     - Lane 1 has eight held lookups and four more queued. Lane 0 sends an INV, which cannot pass lane 1's older lookups, so ``lk0_ready`` stays low for 500 to 1,100 cycles, against an invalidate "without a stall".
     - serious
     - An INV or REG_WRITE may pass waiting beats of the other lane. A lookup passed this way sees either version of a block or either register value, as any lookup accepted before them.
     - bench ``test=workload`` followed by ``hit_latency``: four INVs on lane 0 beside lane 1's held misses leave 9 cycles after acceptance (466 to 893 cycles while an INV could not pass)
   * - H4
     - A lane streaming hits under the hold has seven held lookups counted. One repeater stage in the channels would make it nine, so the lane would drop ``ready`` against a limit of eight.
     - minor
     - None now, because the channels have no repeater stage. The plan says that the budget and the retry queue grow with any such stage.
     - none
   * - H5
     - After a hold, lane 1's eight retries and four queued lookups to lane 0's bank delay a lane-0 hit by 12 cycles, and a fill op that has waited four cycles takes slot 1 beside a lane-1 beat while the hit's bank is idle. The hit-latency table gave at most 4 cycles and a fill op in the same bank only.
     - minor
     - The table gives both causes and their bounds.
     - interface specification, "Hit latency"
   * - H6
     - A held miss of block X is retried after a younger miss of block Y, so with every miss-status entry busy Y's fetch goes first, against "waits, in order of acceptance".
     - minor
     - Misses wait in the order in which they reach the miss partition.
     - interface specification, "Installs and admission"
   * - H7
     - A lookup of block Q passes an older waiting lookup of block P in the same bank, so the pseudo-LRU is touched in another order and a later install of the quota's class evicts Q instead of P.
     - minor
     - The tree is updated in the order in which hits reach the bank.
     - interface specification, "Installs and admission"
   * - H8
     - With both lanes dispatching under the hold, every fill op waits four cycles for a slot, so an install takes about twice as long and the hold lasts longer.
     - minor
     - A fill op takes its slot at once while the hold is high.
     - bench ``test=workload`` followed by ``hit_latency`` (installs of lane 1's blocks under the hold)
   * - H9
     - The arbiter's order update was a function that read the order registers directly, so an event-driven simulator evaluated it only at time 0. Icarus left the order vector unknown after reset and fired the arbiter's assertions 793 times, while Verilator and synthesis built the intended logic.
     - serious
     - The function takes every register that it reads as an input.
     - ``make xcheck``, with no assertion firing
   * - H10
     - The grant now passes the retry queues' state, the choice of the first candidate and two 105-bit entry selects before the conflicts, about 33 gate levels against 18 before.
     - minor
     - The retry queue's non-empty flag is a register of its own. The rest is judged on the top's next placement.
     - the top's next build (not yet run)
   * - H11
     - An INV or REG_WRITE of lane 1 queued behind lane 1's own lookups, which wait because the lane has eight held lookups, holds back every later beat of lane 0 until the hold falls. A lone hit on lane 0 accepted in the cycle after such a beat waits 478 to 1,196 cycles against 12.
     - serious
     - A lane's first INV or REG_WRITE is dispatched in place of its queue head, and in place of its retries, while that head has an older result pending, so it never waits for the hold or for retries. The lane queue shows its first barrier behind the head, and the completion buffer gives the arbiter its next sequence number to leave. The interface specification no longer lists the cause under "Hit latency".
     - bench ``test=workload`` followed by ``hit_latency``, lone hits beside configuration beats of the other lane: 60 hits at 8 cycles, at most 9 where a fill op takes the other slot (over 12 cycles for 16 of 60 on the previous revision)
   * - H12
     - Lane 1 has a miss pending and sends a REG_WRITE in every cycle. Each one passes lane 1's older hit, which could have gone, so the hit leaves only after the miss's result, not in the cycle after it. Lane 1's retries wait in the same way after a hold.
     - minor
     - The interface specification lists the wait: a beat passed by a younger INV or REG_WRITE of its lane waits one cycle for each, and retries wait while one is queued. The lane's 256 outstanding results bound it.
     - interface specification, "Lookup lanes" and "Hit latency"
   * - H13
     - A lookup after a rejected INV_MASK carries the mask's result, whose sequence number is one below its own. Compared by its own number, it always has an older result pending, so every later INV or REG_WRITE of its lane passes it.
     - minor
     - The arbiter compares the head's first number, that of the INV_MASK result that it carries.
     - none: no bench step has an INV or REG_WRITE pass such a head