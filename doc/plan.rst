Yecla-PTC implementation plan
=============================

Yecla-PTC is the route-lookup prefix cache of the DPU. The DPU has two
instances, one for each 400G port group. The forwarding table lives in
host DRAM as 512-byte blocks, each holding the 256 leaf-pushed 16-bit
results under one VRF and /16 root. The cache keeps hot blocks on chip
and fetches the others over an AXI read port. Prefixes longer than /24
are marked in the table by the entry code 16'hFFFF and go to the
exception path. What is seen at the ports is specified in
``interface.rst``, and the buses between levels in ``partitions.rst``.

The block is implemented in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts
and our own Tcl hooks.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Macros
   * - top
     - ``ptc_top``
     - 1
     - 9,000 own
     - 4 x ``fakeregfile_128x64``
   * - bank
     - ``ptc_bank``
     - ``u_bank0`` to ``u_bank3``, hardened once
     - 20,000 each
     - 4 x ``fakeram_256x128``
   * - miss
     - ``ptc_miss``
     - ``u_miss``
     - 19,000
     - 5 x ``fakeregfile_128x64``, 4 x ``fakeregfile_64x64``

That is about 108,000 placed cells and 29 macros. The sizing parameter
is ``MSHR_DEPTH`` (16 to 48, 32 planned, roughly 330 cells an entry). We
count cells at the first synthesis, estimate the placed count from it
(scan, clock tree, and the hold buffers on macro inputs), set
``MSHR_DEPTH`` to bring the placed total nearest 108,000, and count
again after the first clock tree and hold repair. Run p2 measured 9,457
placed logic cells in a bank, 35,091 in ``ptc_miss`` at ``MSHR_DEPTH`` 48
and 13,936 in the top's own logic, 86,855 in all before clock trees and
hold repair, so ``MSHR_DEPTH`` is set to 48, its largest accepted value.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - SDC clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - ``core_clk``
     - 1.000 ns
     - 10 ns
     - everything but the AXI side of ``u_miss``
   * - ``aclk``
     - ``axi_clk``
     - 1.333 ns
     - 10 ns
     - AXI read port, write side of the fill buffer, AXI reset synchroniser

The clocks are asynchronous. The targets are taken at SS, 0.63 V,
100 C with 5% OCV, hold also at FF. Setup uncertainty is 30 ps on
``core_clk`` and 40 ps on ``axi_clk``, hold uncertainty 8 ps.

Resets ``rst_n`` and ``aresetn`` are asserted asynchronously. The top
synchronises each in its own domain (three-flop release) and sends it
through two more flops to every partition, so all levels leave reset in
the same cycle and partition reset ports are synchronous. ASAP7 scan
flops have no asynchronous reset, so every register uses a synchronous
reset or none. The exceptions are the reset synchronisers and the port
handshake registers (``lkN_ready``, ``rsN_valid``, ``axi_arvalid``,
``axi_rready``), which use the kit's asynchronous-reset flop outside the
scan chains. No port takes or offers a transfer from the first instant
of a reset.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz from the same ports, with ``scan_en`` and ``scan_mode`` at 1.

The minimum reset length is 16 cycles of the slower clock. It covers the
synchronisers and the distribution pipeline only. Whatever depends on
the other domain or on memory latency is ended by the reset handshake:

- Each side of the AXI crossing leaves reset through a request and
  acknowledge handshake. The side that enters reset raises its request
  first and keeps its pointers unchanged until the other side has
  acknowledged that it stopped using its copy. Only then are the
  pointers and their synchronised copies cleared (cleared, not frozen).
  A pointer therefore never reaches the other side cleared ahead of the
  request.
- A core reset alone clears banks, miss-status table, replay queue,
  completion buffer and registers. The AXI side stops issuing AR, keeps
  ``axi_rready`` high and discards every beat until each burst it issued
  has ended. The lanes stay not ready until the sketch is cleared
  (128 cycles) and the acknowledge has arrived.
- An AXI reset alone clears the AXI side. The core side answers with the
  error flag every waiter, whether attached to a miss-status entry, in
  staging or in the replay queue, ends a started install with a
  FILL_COMMIT that carries the stale bit, waits until it has passed the
  bank's tag stage, and then acknowledges. Until the AXI side is back
  and the handshake is done, every new miss is answered at once with the
  error flag, no entry is allocated and no AR is queued. Hits are served
  throughout.

Data flow
---------

Lookups enter on two lanes at the west edge. The top registers each
accepted beat, gives it a per-lane sequence number, maps (VRF, root) to
a bank (``fold_xor(vrf ^ root)`` to 2 bits) and dispatches it on the
dispatch bus. Every bank and the miss partition see both dispatch slots
of each cycle. Each bank runs one in-order pipeline for every operation
on its data and tags:

.. list-table::
   :header-rows: 1

   * - Op
     - Source
     - Bank action
   * - LOOKUP
     - lane
     - tag compare, macro read, entry select, return
   * - REG
     - configuration beat
     - register write (all partitions)
   * - INV
     - INV_MASK and INV beats, merged
     - masked compare on all 32 tags, clear each match, cancel a matching fill
   * - FILL_ALLOC
     - miss partition
     - choose the victim (invalid first, then tree pseudo-LRU), write its tag as filling; drop the install if the key is valid
   * - FILL_WRITE
     - miss partition
     - write one 256-bit beat into two macros
   * - FILL_COMMIT
     - miss partition
     - set the slot valid unless cancelled, dropped or stale

Fills share the pipeline with lookups, so a lookup that hit a victim
before its FILL_ALLOC reads the old data before the first FILL_WRITE
reaches the macros, and the bank needs no fill buffer. A filling slot is
never a victim, and the miss partition runs one install at a time, so a
bank has at most one filling slot.

The victim is chosen at FILL_ALLOC, but its tag register is written and
its valid bit cleared in the next cycle, from an install key register.
The tag clock gates sample their enable early in the cycle, and the key
compare of the FILL_ALLOC comes late. A lookup in that next cycle is
kept off the victim, no hit reads a filling slot's tag, and an INV is
matched against the install key register, so at the ports the victim is
still taken at FILL_ALLOC.

The victim choice reads registers only. A slot that an INV in slot 0
frees is free for a FILL_ALLOC from the next cycle, not for one in slot 1
of the same cycle. A lookup or FILL_ALLOC in slot 1 still sees the slot-0
INV's clears: a slot that it matches exactly holds its key, so the INV
clears that slot when the INV covers the key, and this key-to-key check
runs beside the tag compare. The INV compare then reaches the slot state
through one gate after the compare, which the r11b routed database missed
by 58.7 ps through the longer chain.

Order is the order of acceptance, lane 0 first within a cycle. No beat
is dispatched ahead of an older INV or REG_WRITE. A beat may go ahead of
older beats of the other lane that wait, so a lane is never held back by
the other lane's waiting lookups. An INV or REG_WRITE also goes ahead of
older beats of its own lane, and of the lane's retries, while the lane's
queue head has an older result pending. The head then has no latency
to keep, so the barrier never waits for the hold or for retries, and a
hit of the other lane accepted after it is not held back either. A
lookup passed by an INV or REG_WRITE may see either version, which the
interface specification allows for every lookup accepted before them.
The lane queue shows the arbiter its first INV or REG_WRITE behind the
head as well as the head, and the arbiter takes one of them, so a lane
still dispatches at most one beat a cycle. A barrier that leaves this
way marks its entry taken, and the head steps over taken entries when
it leaves, so a taken entry keeps its place in the queue until then.
The lane queue's clock gates therefore see only pushes, and the grant
reaches only the taken flags. The dispatch register's data gates open
whenever a candidate or a fill op waits, so the grant only selects
their data. The completion buffer gives the arbiter
its next sequence number to leave. A head whose first number (that of
the INV_MASK result that it carries, if any) differs has an older
result pending. A stream of configuration beats can pass the same head
in every cycle, but only until the lane has 256 results outstanding,
so the wait is bounded. Slot 0 carries the older of two beats. When an INV and a
tag-using op reach a bank in the same cycle, the younger compares
against the tags with the INV's matches removed. An invalidate
therefore applies to every later lookup without a stall.

A bank takes at most one tag-using op (LOOKUP, FILL_ALLOC, FILL_COMMIT)
and one op on each macro per cycle. INV and REG use neither and go
beside a lookup. A FILL_WRITE shares a cycle with a lookup whose macro
lies outside its pair. A fill op that has waited four cycles wins its
bank.

Block data is striped so that a beat and a lookup each touch few
macros. Word *w* (eight entries) of the block in slot *s* is in macro
*w* % 4, row 8 *s* + *w* / 4. A lookup reads one macro, and beat *k*
writes words 2 *k* and 2 *k* + 1, so macros 0 and 1 or 2 and 3.

Hit latency
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Level
   * - 0
     - lane input register
     - top
   * - 1
     - parse, hash, sequence number
     - top
   * - 2
     - arbitrate, dispatch register
     - top
   * - 3
     - bank input register (after the north channel)
     - bank
   * - 4
     - tag compare, slot register
     - bank
   * - 5
     - macro read
     - bank
   * - 6
     - word and entry select, return register
     - bank
   * - 7
     - return register (after the north channel)
     - top
   * - 8
     - completion bypass at the lane head, result register
     - top

A hit leaves eight cycles after acceptance against a limit of 12. The
figure is defined for a hit with no bank conflict and no older result
pending on its lane, since a lane releases in order and a hit behind an
outstanding miss waits for it. The four spare cycles can take repeater
flops in the channels. Such a stage is added to every bank's ``dsp_``,
``ret_`` and ``fil_`` paths alike, so every bank keeps one round trip.

Throughput
~~~~~~~~~~

Each lane accepts one beat per cycle. Two lookups that map to different
banks use different tag stages and dispatch in the same cycle, so both
lanes hitting distinct banks give two results per cycle, 2,000 per
1,000 cycles. Two lookups to one bank in one cycle dispatch in two
cycles. A fill op takes a dispatch slot, and at most one in four cycles
is requested, so installs cost at most a quarter of one slot.

Completion
~~~~~~~~~~

The top keeps, for each dispatch slot in flight, its lane, sequence
number, key, class and length in a delay line matched to the bank's
round trip. Hits at their lane's head bypass the buffer. Other hits and
answers from the miss partition are written into the lane's completion
buffer at their sequence number. Each lane has two 128x64 macros, one
for even and one for odd sequence numbers, so a hit and a miss answer of
opposite parity are written in the same cycle, and the head reads one
macro while the next result is fetched from the other. Hits have fixed
timing and win. An answer whose macro takes a hit write waits in a small
queue, and ``mrs_ready`` falls before that queue can overflow. A lane
holds at most 256 outstanding beats, the depth of its buffer.

Misses, fills and admission
---------------------------

The top forwards each miss with its key, lane, sequence number, class
and length to ``u_miss``, up to two per cycle. There it is staged and
processed one per cycle. A miss merges into a live entry with its key
that is not stale, allocates a free entry and queues an AR, or waits in
the replay queue (128 waiters) for a free entry. The sketch adds the
miss's length to one counter in each of four rows and takes the
smallest as the estimate. A block is installed when its estimate
reaches ``ADMIT_THRESHOLD``.

AR requests cross to ``aclk`` in a small flop FIFO. Every AR has ID 0,
so bursts return in order and never interleave. Beats go into the fill
buffer, four 64x64 macros side by side holding 64 beats (four blocks)
with Gray pointers. The core side keeps a block's beats until its entry
retires, because a lookup that compared before the commit can still
merge and must be answered from them. Waiters are answered one per
cycle. An SLVERR or DECERR answers every waiter with the error flag and
installs nothing.

An invalidate marks stale every entry that it covers when it reaches
``u_miss``. It gets there from the dispatch bus before any lookup
ordered after it can miss, because misses return through a bank first.
A stale entry answers only the waiters it has. A FILL_COMMIT is
requested at least 16 cycles after its FILL_ALLOC, so it carries the
stale bit of every invalidate dispatched before the allocation, and the
bank cancels the install for those dispatched after. An entry stays
live until its commit has passed the bank's tag stage and every lookup
that compared before it has reached ``u_miss``. Only then are its fill
buffer rows freed.

The protocol models (``protocol_model.rst``) settled eleven further
rules, listed there under "Decisions for the specification". They are
part of this plan: rows freed only at retirement and in order, the
retire wait, the pointer order of the reset handshake, the acknowledge
of a core reset, the flush on an AXI reset, the deadline of a stale
mark, no merge into a stale entry, answers after the last beat, the
bypass only at the lane head, one install at a time, and when a lookup
may get the error flag.

Installs are paced by the fill-op handshake. With one request in
flight, each fill op takes at least four cycles, so an install (18 ops)
takes at least 72 cycles, and the 16-cycle rule between FILL_ALLOC and
FILL_COMMIT never binds. Installs are therefore limited to about one
block in 72 cycles, well under what the AXI port could deliver.

``u_miss`` raises ``mst_hold`` while its staging, waiter records or
replay queue are within the round trip of full, while the replay head
could move, and while its AXI side is not up with waiters in the replay
queue. Only lookups dispatched while the hold was low are forwarded to
``u_miss``, so its margins cover the misses still in flight when the
hold rises. The top keeps dispatching lookups under the hold and marks
each one held. A held lookup that hits returns as usual. A held lookup
that misses is written into its lane's retry queue (eight entries) and
is dispatched again, ahead of the lane's queue, once the hold is low.
Each lane counts its held lookups in flight or waiting for retry, and
under the hold it dispatches a lookup only while the count is below
eight. A held lookup is resolved seven cycles after its dispatch
decision, so a lane that streams hits under the hold never reaches
eight. A repeater stage in the channels would add to that count, so
the budget and the retry queue must grow with any such stage. Under the
hold a fill op takes its dispatch slot at once. The lanes can fill both
slots in every cycle then, so a fill op would otherwise wait four cycles
for a slot, and an install would take about twice its 72 cycles. While
the hold is high no new miss reaches ``u_miss``, so it
drains and the hold falls. A retry carries its lane and sequence
number, so the lane's results stay in order, and it was accepted before
every queued beat. It may be dispatched again after an INV or REG_WRITE
accepted after it, and then sees it, which the interface specification
allows for a lookup accepted before either.

Tenant quota (final drop)
~~~~~~~~~~~~~~~~~~~~~~~~~

The final drop holds each tenant class (16 classes) to a quota of
blocks in every bank. The victim choice sits in the bank. At FILL_ALLOC
the bank counts the class's valid blocks, and a class at its quota takes
its victim from its own blocks, so it keeps renewing its blocks as its
traffic moves. ``u_miss`` passes over only the installs of a class whose
quota is 0, from its own copy of the configuration writes. The per-class
counts still drive the ``qst_`` ports, which the base revision already
has and drives to zero, so no partition port changes at the final drop.
The quota logic therefore sits almost wholly in the banks, and each
outline is sized from its own partition's final content.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Level
     - Clocks
   * - block data
     - ``fakeram_256x128`` (1RW)
     - 16
     - bank
     - ``clk``
   * - completion buffer
     - ``fakeregfile_128x64`` (1R1W)
     - 4
     - top
     - ``clk``
   * - replay queue
     - ``fakeregfile_128x64``
     - 1
     - miss
     - ``clk``
   * - sketch rows
     - ``fakeregfile_128x64``
     - 4
     - miss
     - ``clk``
   * - fill buffer
     - ``fakeregfile_64x64``
     - 4
     - miss
     - write ``aclk``, read ``clk``

Every macro sits behind a wrapper (``ptc_sram_256x128``,
``ptc_rf_128x64``, ``ptc_rf_64x64``), as do clock gates
(``ptc_clock_gate``) and synchronisers (``ptc_sync``,
``ptc_reset_sync``). The kit's models of these macros are wrong or
missing (the fakeram model ORs writes, the register-file models have
the wrong ports), so ``macros/`` holds our own behavioural models. Only
the sketch needs clearing after reset. Every other memory is guarded by
valid bits or pointers in flops. The kit ships only typical timing
views of the macros, so every figure on a macro path is an estimate,
and those instances carry a 10% derate.

Floorplan
---------

The die is a rectangle of about 390 x 200 um, long side east-west.
Partitions stand in one row between two 12 um channels.

.. list-table::
   :header-rows: 1

   * - Zone
     - Size (um)
     - Contents
   * - top zone, west
     - 30 x 175
     - lane pins and registers, parser, arbiter, completion buffer macros in one column, pins facing east
   * - ``u_miss``
     - 89.2 x 175
     - west edge to the top zone (``dsp_``, ``mrq_``, ``mrs_``, ``frq_``, ``mst_``, ``qst_``), AXI and ``fil_`` on the south edge
   * - ``u_bank0`` to ``u_bank3``
     - 58 x 175 each
     - all R0, gaps of at most 12 um
   * - north channel
     - 12
     - dispatch (about 165 wires west to east), returns and quota flags (about 80 east to west)
   * - south channel
     - 12
     - fill bus (about 260 wires), clock trunks, resets, scan

The plan began with ``u_miss`` at 45 x 175 um, which its logic does not
fit (run p1: the macro placer stops with MPL-0065 at 45 um wide). At
``MSHR_DEPTH`` 48 it needs 80 um for 48.8% utilization (run p2). The
die is then 30 + 80 + 4 x 62 plus five 12 um gaps and a 7 um east
margin, 425 um, by 175 um of partitions and two 12.4 um channels,
199.8 um, a ratio of 2.1. The bank is about half the size the plan
expected and sits at 32% in 62 um, so its width will come down when the
outlines are sized from the first run with clock trees, which brings
the die back towards 390 um.

A bank holds its four macros (16.72 x 84 um each) in two stacked pairs.
The pairs stand 168 um tall in the 175 um outline. The west column is
placed MY (lower) and R180 (upper), the east column R0 and MX, so every
macro's pins (all on one edge) face a central logic column of
58 - 2 x 16.72 - halos, or 22.4 um. The upper macros are flipped north
to south so that the write data and address pins of all four macros
meet at the middle of the column, where the beat register sits, and
the upper macros' read pins lie at the north end by the return
register. Each macro's 16-bit entry is selected beside the macro.
``dsp_`` and ``ret_`` pins are on the bank's north edge, and ``fil_``,
clock, reset and scan on its south edge, all within the logic column.
The pin placer chose their positions in run r4. The top and the final
drop were built on them, so the bank now places every pin from that
placement (``flow/ptc_bank/frozen_pins.txt``), and a later RTL change
cannot move them.

In ``u_miss`` the four fill buffer macros stand in the east column above
the south edge, where the AXI and fill pins are. Global placement left
the fill bus's 256 output registers beside the macros, up to 60 um from
their pins, and the outputs missed their 820 ps budget by 25 ps (r5).
Their inputs from the macros have over 600 ps to spare, so after
resizing each register and the buffers behind it are pulled to within
15 um of its pin (``flow/ptc_miss/place_resized.tcl``).

Utilization is standard-cell area, with buffers and taps, over core
area less macro area. On the final drop it is 55% in a bank and 53% in
``u_miss``, so the base starts near 51% and 49%. This is not signoff's
``utilisation_pct``, which counts the macros too (a bank at 55% reads
about 78% there), so our floorplan check measures it and both figures
are recorded. Outlines are sized from the first run with the clock tree
and hold repair, not from synthesis.

Layers are M1 to M6 in the partitions and M1 to M7 at the top, with M8
and M9 for power only. The top crosses partitions only north-south, on
M7.

Clock tree and power
--------------------

``core_clk`` runs from the southwest corner east along the south
channel, with one tap per partition clock pin and a tree for the top
zone. Each partition builds its own tree. Every kit macro input needs
50 ps of hold, so macro clock pins are held back while the tree is
built and then hung on it, each through a buffer of its own. The
buffer starts on the input net of the nearest register leaf and moves
up the tree, one buffer at a time, until its macro is clocked no later
than the mean of its clock's registers. Hung on the leaf alone, the
bank's macros were clocked 85 ps after the gated registers that write
them. The tree builder matches gated and free branches with chains of
delay buffers and overshoots, so after the tree is built we take delay
buffers out of any branch whose registers stand more than half a
buffer after their clock's mean. A leaf that clocks port registers
moves up the tree under the same rule, since the leaves furthest from
the clock pin came 35 ps late. Clock gates are LVT like the clock
buffers, so gated and free branches scale alike between corners. The
top balances the partition pins against their internal
latency, so every register of a domain is within 100 ps of skew and
595 ps of insertion from its port. Port budgets count from the mean
clock arrival at the port registers, which must sit within 30 ps of
their mean. ``axi_clk`` serves only ``u_miss`` and the top's AXI reset
synchroniser.

Partitions have M1 and M2 rails under M5 vertical and M6 horizontal
straps, with supply pins on M6 and macro grids on M5. The top has an M8
and M9 mesh with via stacks through M7 to the partitions' M6 straps,
and supply pins on M9. The static drop of 3% per rail is shared out as
1.0% in a partition and 2.0% at the top, since the drops add, at macro
powers of 3.0 mW per 256x128, 1.8 mW per 128x64 and 1.2 mW per 64x64.

Test
----

The design has full scan, and no chain mixes clock domains. There are
four chains in a bank, four core chains and one AXI chain in
``u_miss``, and two core chains and one AXI chain at the top, 24 in all
at the top's scan ports. Scan ports are declared in every level's RTL,
and the flow stitches the chains by location. Wide registers (tags per
slot, miss-status entries, completion staging, fill and pipeline data)
are clock gated through the wrapper, with the gate's test enable on
``scan_en``. The bank's 256-bit beat register has one gate for each 32
bits, because a single gate made the deepest branch and the tree
delayed every other branch to match it. The partitions' input
registers are not gated. Their enable would come straight from a port
late in the cycle, and the gate, clocked ahead of its registers, then
missed its setup check by 87 ps in run r1.

RTL freeze
----------

The RTL is frozen from run r1 on. Any later change needs a reason from
a report, a review or a failing test, and its commit names it. The
outlines below are sized from r1's measured areas, after the clock
tree, hold repair and routing, at the final drop's utilization with
the quota's 8% of logic added. They apply from the next run, and the
final drop keeps them and every pin position.

.. list-table::
   :header-rows: 1

   * - Level
     - r1 outline (um)
     - r1 cell area with taps (um2)
     - Final drop estimate (um2)
     - Frozen outline (um)
     - Base / final utilization
   * - ``ptc_bank``
     - 62 x 175
     - 1,771
     - 2,169
     - 58 x 175
     - 44% / 54%
   * - ``ptc_miss``
     - 80 x 175
     - 6,223
     - 6,721
     - 89.2 x 175
     - 49% / 53%
   * - ``ptc_top``
     - die 425 x 198.97
     -
     -
     - die 418.2 x 198.97
     -

Each partition keeps its 1.08 um core margin and its macro columns, so
its free area is the core less the macro boxes (5,618 um2 of macros in
a bank, leaving 4,033 um2 at 58 um, and 2,341 um2 of macros in
``u_miss``, leaving 12,703 um2). The bank's final-drop estimate is the
quota revision's cell area at global route, 22% above the base's (runs
r4_f58a and r5_quota), not the 8% that the requirements expected. The miss figure comes from r1's global-route
database, since detailed routing adds no cells. The top's die follows
from the 30 um top zone, five 12 um gaps, the partitions and a 7 um
east margin, which gives a ratio of 2.18, and both channels stay at
12 um.

The bank's outline is set by routing, not by area. At 54.8 x 175 um,
the outline that 55% gives, the logic column is 17 um wide. With both
macros of a column in one orientation, each of the 256 write bits ran
86 um from the beat register to its two macro pins, and global route
overflowed on vertical tracks over the whole north half (run r4,
4,459 congested gcells). Flipping the upper macros and selecting the
entry beside each macro cut that to about 800 after 13 rounds, all in
the band where the four macros' write and address pins meet. Columns
back to back in the middle, fill pins spread along the whole edge, and
a copy of the beat register for each pair were each worse (run r4). The
overflow fell to 516 at 56 um and to 34 at 58 um, so the bank is frozen
at 58 x 175 um and misses the final drop's 55%. The die is then
30 + 89.2 + 4 x 58 + 5 x 12 + 7 = 418.2 um wide.

In r1 ``u_miss`` was at 56% in 80 x 175 um, already beyond the final
drop's 53%, because the tree, hold repair and the ``scan_en`` buffers
added about 7,900 cells to the 35,091 placed in p2. The placed total is
about 48,200 cells in the four banks and 42,900 in ``u_miss`` before the
top's own, which is near the plan's 108,000, so ``MSHR_DEPTH`` stays at
48.
