Yecla-PTC interface
===================

Yecla-PTC answers route lookups from a cache of forwarding-table blocks.
A lookup key is a 16-bit VRF and an IPv4 destination address. The block
for a key is (VRF, ``addr[31:16]``), called the root, and the entry inside
the block is ``addr[15:8]``. A block holds 256 leaf-pushed 16-bit results
and lives in host memory at ``TABLE_BASE + {vrf, root} * 512``. Misses
fetch the block over the AXI read port.

This document specifies what is seen at the ports of ``ptc_top``. It is
the reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Period (func)
     - Period (shift)
     - Notes
   * - ``clk``
     - ``core_clk``
     - 1.000 ns
     - 10 ns
     - lanes, results, scan
   * - ``aclk``
     - ``axi_clk``
     - 1.333 ns
     - 10 ns
     - AXI read port only
   * - ``rst_n``
     - core reset
     - asynchronous assert, active low
     -
     -
   * - ``aresetn``
     - AXI reset
     - asynchronous assert, active low
     -
     -

The clocks are asynchronous to each other. All lane and result signals
are sampled and launched on the rising edge of ``clk``, and all AXI
signals on the rising edge of ``aclk``.

Lookup lanes
------------

There are two lanes, ``lk0_`` and ``lk1_``, with a valid/ready handshake.
A beat is accepted at a rising edge of ``clk`` where ``valid`` and
``ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Lookup beat (``cfg`` = 0)
     - Configuration beat (``cfg`` = 1)
   * - ``lkN_valid``
     - 1
     - in
     - beat present
     - beat present
   * - ``lkN_ready``
     - 1
     - out
     - beat can be accepted
     - beat can be accepted
   * - ``lkN_cfg``
     - 1
     - in
     - 0
     - 1
   * - ``lkN_vrf``
     - 16
     - in
     - VRF
     - data bits 47 to 32
   * - ``lkN_addr``
     - 32
     - in
     - IPv4 destination
     - data bits 31 to 0
   * - ``lkN_tclass``
     - 4
     - in
     - tenant class
     - opcode
   * - ``lkN_len``
     - 14
     - in
     - packet length in bytes
     - register index in bits 7 to 0

``ready`` may fall and rise in any cycle. It is low while the core is in
reset and until initialisation has finished (see Resets), while the
lane has 256 beats whose results have not left, and while four of the
lane's beats wait for dispatch. A lane's beats wait only for the causes
given under Hit latency, or while the miss partition holds and the
lane has eight lookups that were dispatched under the hold, missed or
are still in flight, and have not been dispatched again. A lookup that
misses under the hold is dispatched again once the hold falls, and its
result keeps its place in the lane's order. An INV or REG_WRITE never
waits for the hold or for retries. While the lane's oldest queued beat
has an older result of the lane pending, the lane's first INV or
REG_WRITE is dispatched in its place, and in place of the lane's
retries. Each beat passed so waits one cycle more, and sees either
version of a block or either register value. Retries wait while an INV
or REG_WRITE of their lane is queued. ``ready`` does not depend on
``valid`` in the same cycle.

Result lanes
------------

``rs0_`` carries the results of lane 0 and ``rs1_`` those of lane 1.
There is no back-pressure. Each accepted beat produces exactly one
result, and a lane's results leave in the order in which its beats were
accepted, at most one per cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rsN_valid``
     - 1
     - result present in this cycle
   * - ``rsN_nexthop``
     - 16
     - next-hop index, or 0 where the flags say so
   * - ``rsN_flags[0]``
     - 1
     - hit: answered from a cached block
   * - ``rsN_flags[1]``
     - 1
     - exception: the entry is 16'hFFFF (a prefix longer than /24)
   * - ``rsN_flags[2]``
     - 1
     - error: no answer could be given
   * - ``rsN_flags[3]``
     - 1
     - configuration: the result of a configuration beat

Outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - ``nexthop``
     - ``flags``
   * - lookup, block cached
     - entry
     - hit, and exception if entry is 16'hFFFF
   * - lookup, block fetched
     - entry
     - exception if entry is 16'hFFFF
   * - lookup, fetch ended with SLVERR or DECERR
     - 0
     - error
   * - lookup during an AXI reset (see Resets)
     - 0
     - error
   * - configuration beat applied
     - 0
     - configuration
   * - configuration beat rejected
     - 0
     - configuration, error

A lookup's result is never an entry of another block, and never an
entry of a block that an invalidate ordered before the lookup covered,
as it stood before that invalidate (see Invalidates).

Hit latency
~~~~~~~~~~~

A lookup accepted at edge *e* that hits, and whose lane has no older
result pending, has ``rsN_valid`` high at edge *e* + 8 unless one of the
causes below delays its dispatch. The specification's limit is 12
cycles without bank conflict. A lookup that must wait for older results
on its lane leaves in the cycle after the last of them, or later by a
cycle for each INV or REG_WRITE of its lane that passes it (see Lookup
lanes).

.. list-table::
   :header-rows: 1

   * - Cause
     - Delay
   * - lookups of the other lane to the same bank that are dispatched
       first: those accepted earlier (or in the same cycle on lane 0),
       and its lookups to be dispatched again after a hold (see Lookup
       lanes)
     - one cycle each, at most 12 (eight to be dispatched again and
       four queued)
   * - a fill op that takes the same bank, or the other dispatch slot
       while a beat of the other lane takes the first, or that delays an
       older INV or REG_WRITE of the other lane; a fill op takes its slot
       once it has waited four cycles, and at once while the miss
       partition holds
     - one cycle for each fill op; fill ops come at most one in four
       cycles

The first cause is a bank conflict and the second is not. The miss
partition's hold never delays a hit with no older result pending,
because lookups are dispatched while it holds, and an INV or REG_WRITE
of the other lane never waits for the hold or for that lane's retries
(see Lookup lanes). While both
lanes stream lookups to one bank, a beat delayed by one cycle delays
every later beat of its lane by the same cycle.

Throughput
~~~~~~~~~~

With both lanes presenting lookups that hit, lane 0 and lane 1 mapping
to different banks in every cycle, both lanes are accepted in every
cycle, and 2,000 results leave per 1,000 cycles in steady state.

Configuration packets
---------------------

A configuration beat has ``cfg`` = 1. Its opcode is in ``tclass``:

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Action
   * - 0
     - REG_WRITE
     - write register ``len[7:0]`` with {``vrf``, ``addr``}
   * - 1
     - INV_MASK
     - first beat of an invalidate: the care mask
   * - 2
     - INV
     - second beat of an invalidate: the key
   * - 3 to 15
     - (none)
     - rejected

The unit of acceptance is one REG_WRITE beat, or one INV_MASK beat
followed by an INV beat on the same lane, with any number of idle
cycles between them but no other beat of that lane. Each unit is
applied or rejected alone. The rules are:

- A REG_WRITE to a defined register is applied. One to any other index
  is rejected and changes nothing.
- An INV_MASK whose next beat on the lane is an INV forms a pair with
  it. Both beats return a configuration result, and the invalidate is
  applied once.
- An INV_MASK whose next beat on the lane is not an INV is rejected.
  The next beat is then taken as the start of a new unit, so a lookup
  that follows a lone INV_MASK is served normally. The INV_MASK's result
  (and every later result of that lane) waits until the lane's next beat
  is accepted, since only that beat decides it.
- An INV that does not follow an INV_MASK is rejected.
- An unknown opcode is rejected.

Consecutive configuration beats have no further meaning: a packet is
just a run of units, and a lookup between units is an ordinary lookup.

Registers
~~~~~~~~~

Registers are write-only. The data of a REG_WRITE is the 48-bit value
{``vrf``, ``addr``}.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits used
     - Reset
     - Meaning
   * - 0x00
     - CONTROL
     - 1 to 0
     - 2'b11
     - bit 0 install enable, bit 1 admission enable
   * - 0x01
     - TABLE_BASE
     - 47 to 9
     - 0
     - byte address of block 0; bits 8 to 0 read as zero
   * - 0x02
     - ADMIT_THRESHOLD
     - 31 to 0
     - 0
     - missed bytes at which a block is installed
   * - 0x03
     - AGE_INTERVAL
     - 15 to 0
     - 0
     - misses between halving sweeps of the sketch, 0 for none

Registers keep their values through an AXI reset alone and return to
their reset values on a core reset. A register write takes effect for
every lookup accepted after it. A lookup accepted before it may see the
old or the new value. For TABLE_BASE this means that such a lookup may
be fetched from the old or the new base, and blocks cached before the
write stay until they are invalidated or replaced.

Invalidates
-----------

An invalidate carries a key (``vrf`` and ``addr[31:16]`` of the INV beat)
and a care mask (``vrf`` and ``addr[31:16]`` of the INV_MASK beat; a 1
bit is compared). It covers every block whose 32-bit name {vrf, root}
equals the key on every care bit. A mask of all ones covers one block,
and a mask of zero covers every block. ``addr[15:0]`` of both beats is
ignored.

Order is the order of acceptance over both lanes, with lane 0 first
within a cycle. An invalidate takes effect at the acceptance of its INV
beat: every lookup accepted after it, on either lane, returns an entry
read from host memory after the invalidate was accepted, or an error.
A lookup accepted before it may return the block as it was before or
after. The invalidate does not stall either lane.

Host software changes a block in memory first and then invalidates it.
Results of a block changed in memory without an invalidate are those of
either version until it is invalidated.

Installs and admission
----------------------

A miss fetches its block (16 beats of 256 bits, one AR burst). Every
miss to a block whose fetch is under way and not marked stale by an
invalidate shares that fetch. A lookup that misses while the miss
partition holds reaches it only when the lookup is dispatched again
(see Lookup lanes), so it looks for a fetch then, and it hits if its
block has been installed meanwhile. A miss that finds every miss-status
entry busy waits, in the order in which misses reach the miss
partition, and looks for a fetch of its block only when it leaves the
wait. Two misses to one block that both waited
may therefore share one fetch, or the second may start a fetch of its
own once the first has ended. A block is never fetched more often than
it is looked up. When the block has arrived, the block is
installed in its bank if install enable is 1 and either admission
enable is 0 or the block is admitted. After an install has finished,
lookups to the block hit until it is replaced or invalidated.

Admission uses a count-min sketch of missed bytes: four rows of 256
counters, 32 bits each, saturating at 2^32-1. Every miss adds its
``len`` to one counter in each row, and its estimate is the smallest of
the four counters after the add. A fetch is admitted when the estimate
of one of its misses reaches ADMIT_THRESHOLD. The counter of row *r*
for a block is selected by an 8-bit index whose bit *i* is the parity of
``{vrf, root} & M[r][i]``:

.. list-table::
   :header-rows: 1

   * - Row
     - M[r][0] to M[r][7]
   * - 0
     - 7e702bd3 eaf87963 309021ad 174d1eed 847ae8af 370a0745 7a3806d6 851cd0e7
   * - 1
     - 8ba901b9 26efe80b a49567d3 625da021 18758a1d d862699e a9a50186 2a316487
   * - 2
     - 571a0b95 d22312d3 fd7c52ab 9b05b220 c6074968 29be1266 a87c27f0 7aec2104
   * - 3
     - 3b1c7ee9 b2c80925 17e329cd d730e1a5 0bab2507 6de1bbfd cd5ce40e 195cbe97

Every AGE_INTERVAL misses, a background sweep halves every counter. The
counters are cleared by a core reset. Because the sweep and the misses
interleave, an estimate with aging on may differ from one halved at a
single instant by one halving, either way.

Each bank holds 32 blocks. A block maps to bank
``b = fold(vrf ^ root)``, the XOR of the eight 2-bit fields of the 16-bit
value. Replacement takes the lowest-numbered invalid slot first, then
the slot that a tree pseudo-LRU names. The tree's root splits slots 0
to 15 from slots 16 to 31, and each node below splits its half in two,
down to pairs of slots. After a core reset every node points to the
lower half. A hit, and the FILL_COMMIT of an install that took a slot
(whether or not its block becomes valid), point every node on that
slot's path away from it, in the order in which they reach the bank. Where the tree names the slot that an install
is filling, the other slot of its pair is taken. Whether a slot that an INV frees in the cycle of a
FILL_ALLOC counts as invalid for it is free. An install of a block that
is already cached in its bank is dropped, so a bank never holds two
copies of one block.

AXI read port
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``axi_arid``
     - 0
   * - ``axi_araddr``
     - ``TABLE_BASE + {vrf, root} * 512``, 48 bits
   * - ``axi_arlen``
     - 15 (16 beats)
   * - ``axi_arsize``
     - 5 (32 bytes)
   * - ``axi_arburst``
     - 1 (INCR)

Every burst is 512 bytes, aligned, inside one 4 KB page. Entry *i* of
the block is in beat *i*/16, bits 16*(*i* % 16) + 15 to 16*(*i* % 16).
``axi_rid`` is ignored, since every burst has ID 0 and bursts return in
order. A burst in which any beat has ``rresp`` of SLVERR or DECERR
installs nothing, and every lookup waiting for it gets the error flag.
``axi_rready`` may be low while the fill buffer is full. At most four
bursts are outstanding, the number of blocks the fill buffer holds.

Resets
------

Each reset is asserted asynchronously and released synchronously inside
the block. Each must be held low for at least 16 cycles of the slower
running clock (21.3 ns in func, 160 ns in shift).

From the first instant of a reset, the port handshake outputs of its
domain are low: ``lkN_ready`` and ``rsN_valid`` for ``rst_n``,
``axi_arvalid`` and ``axi_rready`` for ``aresetn``. None of these is
unknown before the first clock edge while its reset is low.

Core reset alone
~~~~~~~~~~~~~~~~

Every cached block, every fetch under way, every lookup in flight and
every register is cleared, and lookups in flight return no result. The
AXI side stops issuing AR, keeps ``axi_rready`` high and discards every
beat until each burst that it had issued has ended. It sees the reset
through the reset pipeline, the input register of ``u_miss`` and a
two-flop synchroniser, so an AR that was queued before the reset (at
most four) can still be put on ``axi_arvalid`` up to 4 ``clk`` cycles
and 3 ``aclk`` cycles after ``rst_n`` falls (8 ns at the rated clocks).
Such an AR stays valid until ``axi_arready``, and its beats are
discarded like the others. ``lkN_ready`` rises once the core is out of
reset, the sketch has been cleared (128 cycles after ``rst_n`` rises)
and the AXI side has acknowledged. The acknowledge waits for the last
beat of every burst already issued (at most four, 64 beats), so the
time depends on the memory's latency. With no burst outstanding it is
under 200 cycles of ``clk`` after the later of the two resets ends.

AXI reset alone
~~~~~~~~~~~~~~~

The AXI side is cleared. Cached blocks and registers are kept. Every
lookup that waits for a fetch gets the error flag. A lookup pending at
the fall, or accepted before the acknowledge, that misses gets the
error flag or its entry from a fetch issued after the acknowledge, and
which one is free. An
install whose commit was not yet requested is ended with the stale bit,
so its block is not cached. One whose commit was already requested
completes. Lookups that
hit are served throughout, and the reset itself does not lower
``ready``.

The acknowledge comes no later than the latest of the three times below.
A lookup accepted after that time is served from memory, and gets the
error flag only for an error response.

.. list-table::
   :header-rows: 1

   * - Counted from
     - ``aclk`` cycles
     - ``clk`` cycles
     - func
   * - ``aresetn`` rises
     - 8
     - 5
     - 15.7 ns
   * - the last result of a lookup accepted before ``aresetn`` fell
       leaves
     - 5
     - 6
     - 12.7 ns
   * - ``aresetn`` falls
     - 9
     - 59
     - 71.0 ns

The first row is the release path. The AXI side sees the release after
the three-flop reset synchroniser, the two-stage reset pipeline and the
input register of ``u_miss``, and drops its request one edge later. The
core side sees that through a two-flop synchroniser, drops its
acknowledge and then raises its link, so the path is at most 7 ``aclk``
and 4 ``clk`` cycles. One cycle of each clock is added as margin. The
second row covers a flush that ends after the release. The core side
acknowledges two ``clk`` edges after its last waiter has been answered,
which is before that waiter's result leaves. The request then takes 4
``aclk`` edges to fall and the link 4 ``clk`` edges to rise, and one
``aclk`` cycle is added as margin. The third
row covers an install that was started before ``u_miss`` saw the reset.
Its FILL_COMMIT can be requested only 16 cycles after its start, and the
install ends after the commit's grant and the retirement watch.

Both resets
~~~~~~~~~~~

Both sides are cleared, as for a core reset. Lanes rise as for a core
reset once both resets have ended. An AXI reset that starts after
``rst_n`` has risen but before the lanes have risen is handled as an AXI
reset alone, and the lanes may rise while it lasts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - same block from both lanes, same cycle, block not cached
     - one fetch, or two where the miss partition holds between them;
       both get the block's entries
   * - lookup beside an install of its own block
     - either a hit or a fetched result, with the same entry
   * - lookup after an INV, same cycle (lane 1) or any later cycle
     - sees the invalidate
   * - lookup before an INV, same cycle (lane 0) or earlier
     - either version of the block
   * - miss answer and hit for the same lane in one cycle
     - no effect at the ports; results leave in lane order
   * - two misses to one block, the second accepted while the first one's
       fetch is under way
     - one fetch, both answered from it, unless the second is dispatched
       while the miss partition holds; it then looks for a fetch, or
       hits, when it is dispatched again
   * - two misses to one block, both waiting for a free miss-status entry
     - one fetch or two; the block is cached once
   * - two invalidates on both lanes, interleaved beats
     - each pair is formed on its own lane and applied once
   * - REG_WRITE and lookup, same cycle
     - the lookup on the later lane or cycle sees the new value, and one
       accepted earlier sees either value
   * - INV or REG_WRITE on one lane, older lookups of the other lane
       waiting for dispatch
     - the INV or REG_WRITE is dispatched ahead of them, and they see
       either version of a block or either value
   * - INV or REG_WRITE behind older beats or retries of its own lane,
       with an older result of the lane pending
     - the INV or REG_WRITE is dispatched ahead of them, and they see
       either version of a block or either value; results leave in the
       lane's order
   * - two installs to one bank
     - one at a time; never two writing one slot

Per-class quota (final drop)
----------------------------

In the final drop each of the 16 tenant classes can be held to a quota of
blocks in every bank. The class of a block is the ``tclass`` of the
lookup whose miss allocated the fetch that installed it. Lookups of every
class hit the block alike. The quota decides only which blocks are
installed and which are evicted, so every rule on results above still
holds.

A class below its quota in a bank installs as in the base revision. A
class at its quota still installs, but each install then replaces one of
the class's own blocks in that bank. The class thus keeps renewing its
blocks as its traffic moves, and never grows past its quota. A class
whose quota is 0 installs nothing.

Quota registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits used
     - Reset
     - Meaning
   * - 0x10 to 0x1F
     - QUOTA_0 to QUOTA_15
     - 5 to 0
     - 63
     - blocks that class *c* = index - 0x10 may hold in each bank

A quota from 1 to 32 limits the class to that many blocks in each bank.
A quota above 32 never binds, since a bank holds 32 blocks, so at the
reset value the design behaves as the base revision does.

A REG_WRITE to 0x10 to 0x1F is applied and answered like one to the
registers above. Data bits 47 to 6 are ignored. Indices 0x04 to 0x0F and
0x20 to 0xFF are still rejected (the base revision also rejects 0x10 to
0x1F). The top sends the write on the dispatch bus as a REG op, which
every bank and ``u_miss`` take whatever its bank field. Each bank holds
its own copy of all 16 quotas, and ``u_miss`` keeps a copy of which
quotas are 0. Quotas are kept through an AXI reset alone and return to
63 on a core reset.

Installs
~~~~~~~~

``u_miss`` installs a fetched block under the base conditions (install
enable, admission, no error response, not stale, AXI side up). A block
whose class has quota 0 in ``u_miss``'s copy, read when the block is
picked for install, is passed over. No install is started, nothing is
sent to the bank, and the MSHR entry retires once its waiters are
answered. Every other install is started, whether or not its class is at
quota in the block's bank.

Bank at FILL_ALLOC
~~~~~~~~~~~~~~~~~~

For a FILL_ALLOC of class *c* whose key is not valid in the bank, the
bank counts the class's valid blocks as they stood before an INV of the
same cycle, and then:

1. If QUOTA_c is 0, the install is declined.
2. Otherwise, if the count is at least QUOTA_c, the victim is chosen
   among those blocks by the rule below. It may be a block that an INV of
   the same cycle clears.
3. Otherwise the base rule applies: an invalid slot first, then the slot
   that the tree pseudo-LRU names. The victim may hold a block of any
   class.

A declined install caches nothing. The bank ignores its FILL_WRITEs, and
its FILL_COMMIT changes no slot and no pseudo-LRU state, as for a dropped
install. Case 1 is reached only when QUOTA_c is written to 0 after
``u_miss`` has started the install.

An install therefore never leaves a class with more blocks in a bank
than the larger of the quota that its FILL_ALLOC used and the blocks
that the class held at that FILL_ALLOC.

Victim among a class's blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The victim is named by the base's tree pseudo-LRU, walked over the
class's valid blocks only. From the root, the walk goes to the half that
the node points to if that half holds a valid block of the class, and
to the other half if not. The tree and its updates are those of the base
(a hit, and a commit that is not dropped or declined, point every node
on the slot's path away from it). With all 32 slots holding blocks of
the class, the walk names the base's victim.

Fetches that are not installed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fetch whose install is passed over by ``u_miss`` or declined by the
bank answers its waiters exactly as an installed one does. Each waiter
gets the entry of the fetched block without the hit flag, with the
exception flag if the entry is 16'hFFFF, or the error flag where the
base rules give it (error response, AXI reset). Nothing is cached, so a
later lookup of the block misses and fetches it again. With QUOTA_c = 0,
a block missed only by lookups of class *c* is never cached.

At the ports this shows as follows. Once QUOTA_c = *n* (1 to 32) blocks
of class *c* are cached in one bank, a miss of class *c* to another block
of that bank is installed in place of one of the *n* blocks, the one that
the walk above names. The blocks of other classes in that bank are not
evicted by it.

Quota below the count
~~~~~~~~~~~~~~~~~~~~~

Writing a quota below a class's count evicts nothing. The class's blocks
stay cached and keep hitting. While the class holds its quota or more,
each of its installs replaces one of its own blocks, so its count does
not grow. The count falls as the class's blocks are invalidated or
evicted by installs of other classes, and the class takes free slots and
other classes' blocks again once it is below its quota. Writing 0 stops
the class's installs, and its cached blocks stay until they are
invalidated or evicted.

Status flags
~~~~~~~~~~~~

Each bank also keeps a 6-bit count of blocks per class and drives
``qst_full[c]`` from a register while the count is at least QUOTA_c. A
commit adds to the count at once. A block that leaves is taken out at
the class's next recount, at most 18 cycles later, so the count is never
below the class's valid blocks. No rule at the ports depends on these
flags, and ``u_miss`` does not read them.

Quota timing at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The result of a configuration beat leaves like that of a hit. A beat
accepted at edge *a* that is dispatched without waiting, and whose lane
has no older result pending, has ``rsN_valid`` high at edge *a* + 8,
and later otherwise. A REG_WRITE or INV accepted at edge *a* whose
result leaves at edge *r* is applied in the banks and in ``u_miss`` at
an edge from *a* + 4 to *r* - 4.

The table gives the windows for a fetch whose install is the only one
waiting, with no install under way and the AXI side up. Edges are
counted on ``clk`` from the handshake of the fetch's last R beat, the
first edge after it being edge 1. A request whose result leaves at or
before the edge in the third column has its effect. A request accepted
at or after the edge in the fourth column has none. Between the two,
either outcome is allowed.

.. list-table::
   :header-rows: 1

   * - Request
     - Effect on the fetch's install
     - Effect if the result leaves by edge
     - No effect if accepted from edge
   * - QUOTA_c written to 0
     - the block is not cached
     - 14
     - 13
   * - QUOTA_c written from 0 to 1 or more
     - the block is installed
     - 9
     - 4
   * - QUOTA_c changed between values of 1 or more
     - the victim is chosen under the new quota
     - 14
     - 13
   * - INV clearing a block of class *c* in the block's bank
     - the FILL_ALLOC counts the class's blocks without it
     - 14
     - 13

``u_miss`` picks the block 6 or 7 edges after the last R beat, or 8 when
the pointer synchroniser resolves late, and reads its copy of the zero
quotas as it stood one edge before. The FILL_ALLOC is requested in the
next cycle and reaches the bank's tag stage 4 to 8 edges after the pick,
since the top may hold a fill op for up to four cycles. The bank thus
reads its quotas and counts the class's blocks at an edge from 10 to 16.

Where quota requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - INV clearing a block of class *c* in the cycle of a FILL_ALLOC of
       class *c*
     - The FILL_ALLOC counts *c*'s blocks as they stood before the INV,
       and at quota its victim may be the block that the INV clears. The
       INV applies to every later lookup as in the base.
   * - quota write meeting an install in flight
     - The order is free inside the windows above. ``u_miss`` and the
       bank may each use the old or the new quota, and the write itself
       evicts nothing.
   * - two installs of one class in one bank, back to back
     - The second FILL_ALLOC counts the first's block. If the first
       brought the class to its quota, the second replaces one of the
       class's blocks, which may be the first one.
   * - AXI reset alone during a declined install
     - The install is ended as in the base (FILL_COMMIT with the stale
       bit, or the commit already requested completes), and the bank
       ignores it as declined. Nothing is cached, and every lookup still
       waiting gets the error flag.
   * - AXI reset alone during an install that replaces one of its
       class's blocks
     - The victim stays evicted. If the commit carries the stale bit,
       nothing takes its place, as for any victim in the base.
   * - quota write and lookup in one cycle
     - The lookup's result is as in the base.
