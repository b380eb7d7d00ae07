Protocol models
===============

The miss, fill and invalidate protocol is checked with two Murphi models.
They were written alongside the first bank and miss RTL, not ahead of
it. Both are explicit-state models
checked by rumur (Debian package ``rumur``) at the smallest size at which
requests collide. They live in ``model/murphi``, and
``make -C model/murphi`` builds and runs them with four threads. The run
fails when either model reports an error or a deadlock, when a liveness
property does not hold, when rumur or the C compiler is missing, or when a
model takes more than 300 s.

Both models carry a ghost copy of host memory. Block 0 is rewritten in
memory when an invalidate covering it is accepted, and every lookup
records the oldest version it may return. Each result is checked on
arrival at the completion buffer:

- it belongs to a beat that is pending, so no beat gets two results and
  none gets a result after a reset has dropped it,
- it is an entry of the lookup's own block,
- it is not older than the last invalidate accepted before the lookup,
- an error flag has a cause (an AXI reset while the lookup was pending, or
  an error response on its burst).

Results leave each lane in acceptance order, which the message model
checks directly. The bank checks that no FILL_ALLOC arrives while an
install is open and that the victim is never a filling slot, and an
invariant allows at most one filling slot and one running install. Two
liveness properties require that from every reachable state the lane can
drain and the reset handshake can complete.

Message model
-------------

``ptc_messages.m`` treats every partition as a process that takes one
message at a time, with any delay between them. The top accepts a lane
beat and dispatches it in one step. The dispatch bus into the bank and the
return path from the bank to ``u_miss`` are queues. ``u_miss`` sees every
INV and every grant on the dispatch bus in the step that dispatches it,
because it registers ``dsp_`` one cycle after dispatch while a miss needs
eight. The steps inside ``u_miss`` that need no input from another
partition (matching, answers, retirement, AR writes, install start) are
taken together. The reads of the other clock domain's pointers are separate
steps, so they can fall anywhere against the reset handshake.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Model
   * - LOOKUP, INV (exact mask or zero mask)
     - lane, bank and ``u_miss``
     - dispatch queue, stale mark at dispatch
   * - hit, miss
     - bank, top and ``u_miss``
     - hit written to completion, miss queued
   * - miss, merge, replay
     - ``u_miss``
     - replay queue and MSHR table
   * - AR
     - ``u_miss``, AXI side
     - crossing FIFO with pointers
   * - R beat (OKAY, SLVERR on the last beat)
     - slave, fill buffer
     - fill buffer with pointers
   * - FILL_ALLOC, FILL_WRITE, FILL_COMMIT (stale)
     - ``u_miss``, arbiter, bank
     - one request held by the arbiter, grant at dispatch
   * - commit passed
     - bank, ``u_miss``
     - marker on the return queue, stands for the fixed round trip
   * - answer
     - ``u_miss``, top
     - written to completion
   * - core reset, AXI reset
     - both sides
     - request, acknowledge, pointer clearing

Admission is a free choice for every fetch. Each run allows one reset, of
either domain, at any point. A second reset would answer or drop every
lookup in flight and could hide a lookup that the first reset left
hanging, so one reset per run keeps the liveness check honest.

Pipeline model
--------------

``ptc_pipeline.m`` steps the core clock cycle by cycle with the stages of
"Partition interfaces" (an op in the dispatch register at edge *t*).

.. list-table::
   :header-rows: 1

   * - Edge
     - Bank
     - Top and ``u_miss``
   * - *t*
     -
     - dispatch register, grant to ``u_miss``
   * - *t* + 1
     - input register
     - ``u_miss`` registers ``dsp_`` (INV, grant)
   * - *t* + 2
     - tag stage, INV clears, FILL_WRITE takes ``fil_data``
     - INV marks MSHR entries stale
   * - *t* + 3
     - macro read or write
     -
   * - *t* + 4
     - return register
     -
   * - *t* + 5
     -
     - top return register, hit written to completion
   * - *t* + 6
     -
     - miss on ``mrq_``
   * - *t* + 7
     -
     - ``u_miss`` staging register
   * - *t* + 8
     -
     - replay queue write and MSHR match

The arbiter keeps one tag-using op and one op per macro pair per cycle,
puts the lane op in slot 0, and lets a fill op that has waited four cycles
win. ``u_miss`` raises one fill request at a time and drives ``fil_data``
until the edge after it registers the grant. An entry in the model
retires no earlier than 7 edges after its FILL_COMMIT is dispatched, which
is the edge at which a lookup dispatched in the cycle before the commit is
matched. The AXI side runs on ``aclk``. Each model step is one ``clk``
edge with or without an ``aclk`` edge, because ``aclk`` is never faster
than ``clk``. The request and acknowledge of the reset handshake can take
one extra edge to cross, and pointers are sampled every edge.

The design asks for FILL_COMMIT at least 16 cycles after FILL_ALLOC. In
the model an INV marks ``u_miss`` two edges after dispatch, so a gap of 3
keeps the same argument. With one fill request in flight the gap never
binds (see Findings).

Every fetch is admitted in this model. It has one AXI reset per run and no
core reset.

Sizes and runs
--------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Design
     - ``ptc_messages``
     - ``ptc_pipeline``
   * - lanes, beats outstanding
     - 2, 256 each
     - 1, 2
     - 1, 2
   * - blocks, banks, slots per bank
     - any, 4, 32
     - 2, 1, 2
     - 2, 1, 1
   * - beats per block
     - 16
     - 2
     - 1
   * - MSHR entries, replay queue
     - 32, 128
     - 2, 2
     - 2, 2
   * - fill buffer
     - 4 blocks
     - 1 block
     - 1 block
   * - AR FIFO, bursts at the slave
     - small, 32
     - 1, 2
     - 1, 2

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time, 4 threads
   * - ``ptc_messages``
     - 10,305,264
     - 27,120,926
     - 138 s
   * - ``ptc_pipeline``
     - 2,410,476
     - 8,280,537
     - 126 s

About a fifth of each time is the search (31 s and 21 s). The rest is
rumur's liveness pass, which grows faster than the state count. An
earlier pipeline model with two beats per block reached 13 million states
and had not finished its liveness pass after ten minutes, so we kept one
beat.

Broken rules
------------

Each rule below is a constant in its model. ``make -C model/murphi
broken`` sets each one in turn and fails unless the model stops with the
expected message.

.. list-table::
   :header-rows: 1

   * - Constant
     - Rule broken
     - Check that stops it
     - States
   * - ``FREE_ROWS_AT_COMMIT``
     - fill-buffer rows freed at the FILL_COMMIT grant (case R1)
     - result from another block
     - 182,621
   * - ``AXI_CLEARS_AT_RESET``
     - AXI side clears its pointers as ``aresetn`` asserts
     - result from another block
     - 253,535
   * - ``RESET_WAITS_FOR_RETIRE``
     - AXI reset leaves an entry in its retire count live
     - handshake completes (liveness)
     - 2,534,763
   * - ``CLEAR_AT_RESET``
     - each side clears its pointers as its reset asserts
     - result from another block
     - 20,160
   * - ``MERGE_INTO_STALE``
     - a miss joins a stale entry
     - result older than an invalidate before it
     - 5,054
   * - ``LATE_STALE_MARK``
     - ``u_miss`` can take a miss before an older INV
     - result older than an invalidate before it
     - 11,052
   * - ``BYPASS_ANY_HIT``
     - a hit leaves at once behind a pending beat
     - result out of order on the lane
     - 43,967
   * - ``ABANDON_WITHOUT_COMMIT``
     - an AXI reset drops an open install without FILL_COMMIT
     - FILL_ALLOC while an install is open
     - 290,506
   * - ``ACK_AFTER_RELEASE``
     - AXI side acknowledges a core reset only after ``rst_n`` is released
     - deadlock
     - 106

What the models leave out
-------------------------

- Two lanes in one cycle. Both models have one lane, so the slot order of
  an INV and a lookup from different lanes (cases R2 and R11) is not
  covered. An INV beside a fill op in one cycle is covered.
- Both resets together, a second reset in one run, and a core reset in the
  pipeline model.
- Quota, REG writes, the sketch and aging. Admission is a free choice in
  the message model.
- ``mst_hold`` (the replay queue always holds the whole window) and the
  top's retry of lookups that miss while it is high,
  ``mrs_ready`` and the completion-buffer parity rule (case R6), and hit
  latency.
- A fill buffer of more than one block, so in-order release of rows over
  several blocks is not checked. Replacement of a valid victim appears only
  in the pipeline model, whose bank has one slot.
- Error responses in the pipeline model. The message model tries SLVERR on
  the last beat of a burst only.
- More than one rewrite of a block, and rewrites of block 1.
- The intermediate values of a Gray pointer while it crosses, and channel
  repeater stages (case R10).
- Liveness is "can still finish" from every state. It does not assume fair
  arbitration or a slave that always answers.

Findings
--------

- Case R1 fails as the design review describes when rows are freed at the
  FILL_COMMIT grant and passes when rows are freed at retirement.
- The pointer order in the specification ("While either side is in reset,
  both pointer pairs of both crossing FIFOs are held at zero", section
  Clocks, resets and modes) is the failing order. An AXI reset that clears
  the write pointer before the core has seen the request makes the core
  read a full block from rows that hold the previous block, and a waiting
  lookup gets that block's entry. The message model finds the same case.
- The first pipeline model hung the AXI reset handshake when the reset
  came while an entry was waiting out its retire count. The entry was never
  freed, so the core never acknowledged.
- The first message model let a miss reach ``u_miss`` before an INV that
  was dispatched ahead of its lookup. The miss joined the old entry and
  returned the block as it was before the INV. The design is safe only
  because the INV path into ``u_miss`` is one cycle and the miss path
  eight.
- The retire wait is not needed for correctness. The pipeline model with
  a retire count of 0 passes (2,412,872 states). A late miss then allocates
  a new entry and fetches the block again, and its FILL_ALLOC is dropped
  because the block is already valid.
- With one fill request in flight, every fill op takes at least four
  cycles (``u_miss`` register, top register, dispatch, grant register). An
  install of 16 beats therefore takes at least 72 cycles, so the 16-cycle
  rule never binds and installs are limited to one block per 72 cycles,
  about 7 GB/s against about 24 GB/s on the AXI port. Rows stay held until
  retirement, so the fill buffer fills behind installs under a high miss
  rate. This is a throughput item for the specification owner.

Decisions for the specification
-------------------------------

Each item is a rule that the models assume and that the specification
must state.

1. The fill-buffer rows of a block are freed only when its MSHR entry
   retires. The read pointer moves past a block only when that block's
   entry and every older block's entry have retired.
2. An MSHR entry retires no earlier than the cycle in which a lookup
   dispatched in the cycle before its FILL_COMMIT is matched in
   ``u_miss``, which is 7 cycles after the FILL_COMMIT's dispatch with the
   stage counts of "Partition interfaces" plus twice the number of channel
   repeater stages. A shorter wait is still correct but costs a second
   fetch.
3. A side that enters reset keeps the pointers that the other side samples
   (fill-buffer write pointer and AR-FIFO read pointer on the AXI side,
   fill-buffer read pointer and AR-FIFO write pointer on the core side) at
   their values until the other side acknowledges. A side freezes its
   synchronised copies of the other side's pointers in the cycle in which
   it first sees the other side's request, and clears them with its own
   pointers before it acknowledges.
4. The AXI side acknowledges a core reset as soon as every burst it issued
   has ended, without waiting for ``rst_n`` to be released. The core leaves
   reset when ``rst_n`` is released and the acknowledge has arrived, then
   drops its request. The AXI side issues AR again only after it has seen
   the request fall.
5. On an AXI reset ``u_miss`` answers every waiter with the error flag,
   frees every entry (one in its retire count included), closes an open
   install with a FILL_COMMIT carrying the stale bit once any raised
   request has been granted, and then clears its pointers and
   acknowledges. An install whose FILL_COMMIT was requested before
   ``u_miss`` saw the request completes, and its block can stay cached. The
   interface sentence "A started install is abandoned" must say so.
6. ``u_miss`` marks the entries that an INV covers stale before it matches
   the miss of any lookup dispatched after that INV. With the stated stage
   counts the mark must land within 7 cycles of the INV's dispatch.
7. A miss never joins a stale entry, and a stale entry starts no install.
   An entry that becomes stale during its install sends FILL_COMMIT with
   the stale bit set. The stale bit is the entry's stale flag when the
   FILL_COMMIT is requested.
8. Waiters are answered only after the last beat of the burst has arrived.
   An error response on any beat answers every waiter with the error flag
   and installs nothing.
9. A hit bypasses the completion buffer only at the head of its lane.
10. ``u_miss`` runs one install at a time, from the FILL_ALLOC request to
    the FILL_COMMIT grant. The bank treats a FILL_ALLOC while an install is
    open as an error (an RTL assertion).
11. A lookup gets the error flag only if it was pending when ``aresetn``
    was asserted, or was accepted before ``u_miss`` saw the AXI reset
    request fall, or its burst had an error response.

Directed tests
--------------

Each counterexample is written as a test at the ports of ``ptc_top``. X, Y
and Z are blocks that are not cached at the start, and "entry of X" means
the entry as it stands in the testbench's host memory. Registers keep
their reset values, so every fetch is admitted. Each test also checks that
every accepted beat gets exactly one result and that results leave each
lane in order.

**PM-1, rows freed before retirement** (``FREE_ROWS_AT_COMMIT``)

- Stimulus: a lookup of X on ``lk0_``. Return its burst at once. Send
  lookups of four more blocks, Y last, so that Y's burst waits behind a
  full fill buffer, and return every burst at full rate. From X's result
  on, send a lookup of X in every cycle for 200 cycles.
- Expected: every result for X is the entry of X, with or without the hit
  flag, and never an entry of Y. Y's result is the entry of Y.

**PM-2, AXI reset pointer order** (``AXI_CLEARS_AT_RESET``, ``CLEAR_AT_RESET``)

- Stimulus: a lookup of X, return its burst, and wait 100 cycles after
  its result. Send a lookup of Y, accept its AR and hold ``axi_rvalid``
  low. Assert ``aresetn`` for 16 ``aclk`` cycles. Sweep the assertion over
  the 20 ``aclk`` cycles after Y's AR and its release over each phase of
  ``aclk`` against ``clk``.
- Expected: Y's result has the error flag and next hop 0, never the entry
  of X. ``lk0_ready`` stays high. A lookup of Y after the handshake issues
  a new AR and returns the entry of Y.

**PM-3, AXI reset during the retire count** (``RESET_WAITS_FOR_RETIRE``)

- Stimulus: a lookup of X, return its burst. Assert ``aresetn`` for 16
  ``aclk`` cycles, sweeping the assertion over every cycle from X's result
  to 120 cycles later. After the release send a lookup of Y.
- Expected: ``axi_arvalid`` rises for Y after the release, and Y's result
  is the entry of Y. A lookup of X returns the entry of X.

**PM-4, miss joining a stale entry** (``MERGE_INTO_STALE``)

- Stimulus: a lookup of X, return its burst with the old contents. At
  each offset from 0 to 100 cycles after X's result, rewrite X in host
  memory, send INV_MASK (all ones) and INV for X on ``lk0_``, and a lookup
  of X in the next cycle on ``lk0_``.
- Expected: the lookup after the INV returns the new entry of X, and a
  second AR for X appears unless the old fetch had already retired.

**PM-5, INV overtaken by a miss** (``LATE_STALE_MARK``)

- Stimulus: a lookup of X. Accept its AR and return the first beat only.
  Rewrite X in host memory, send INV_MASK and INV for X on ``lk0_`` and a
  lookup of X in the next cycle. Then return the rest of the old burst.
- Expected: the second lookup returns the new entry of X from a second
  AR. The first lookup may return either version.

**PM-6, hit behind a miss** (``BYPASS_ANY_HIT``)

- Stimulus: make Y cached (lookup of Y, then a second lookup of Y that
  returns with the hit flag). Send a lookup of X and in the next cycle a
  lookup of Y on ``lk0_``. Hold X's burst for 50 cycles.
- Expected: ``rs0_`` returns X's result first and Y's hit after it.

**PM-7, install abandoned by an AXI reset** (``ABANDON_WITHOUT_COMMIT``)

- Stimulus: a lookup of X, return its burst. Assert ``aresetn`` for 16
  ``aclk`` cycles, sweeping the assertion over every cycle from X's result
  to the end of its install (100 cycles). After the release send a lookup
  of Z, where Z maps to X's bank, then a second lookup of Z 200 cycles
  later.
- Expected: the first Z lookup returns the entry of Z, the second has the
  hit flag, and no lookup hangs.

**PM-8, core reset with bursts outstanding** (``ACK_AFTER_RELEASE``)

- Stimulus: lookups of X and Y, accept both ARs and hold ``axi_rvalid``
  low. Assert ``rst_n`` for 16 cycles of the slower clock and release it.
  Then return both bursts in full.
- Expected: no result leaves for X or Y. ``lk0_ready`` and ``lk1_ready``
  rise after the last beat of the second burst, within 300 ``clk`` cycles.
  A lookup of X after that issues an AR and returns the entry of X.

Quota model (final drop)
------------------------

The final drop's pipeline model adds the per-class quota of "Per-class
quota (final drop)" in the interface specification, still one ``clk``
edge per step:

- ``u_miss`` passes over a block only when its class has quota 0, and
  its entry then retires once its waiters are answered. Every other
  install is started.
- At FILL_ALLOC the bank counts the class's valid blocks, as they stood
  before an INV of the same cycle. It declines for a quota of 0 and takes
  one of the class's own blocks when the count is at or above the quota.

The quota of class 0 is chosen at the start state, 0 or 1, and held for
the run. Two checks are added: a class never holds more blocks than its
quota, and no install starts for a class whose quota is 0.

The broken rule ``VICTIM_FROM_COUNT`` decides the own-block victim from
the bank's count register instead of the count made at FILL_ALLOC. The
model stops with "own block taken while the class is below its quota"
after 709,136 states.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
   * - ``ptc_pipeline``, final drop
     - 2,953,468
     - 282 s, 3 threads
   * - ``ptc_messages``, unchanged
     - 10,305,264
     - as in the base

The pipeline model's time is close to the Makefile's 300 s limit, which
assumes four threads.

What the quota model leaves out:

- One class and one slot. The walk over a class's own blocks and the
  eviction of another class's block are not modelled.
- Quota writes. A write meeting an install and an AXI reset during a
  declined install are not reached. The quota of none is the base's
  behaviour, which the base model checks.
- An INV beside a FILL_ALLOC of the same class is covered only as the
  base's INV beside a fill op.
