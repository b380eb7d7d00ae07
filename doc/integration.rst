Integration notes
=================

Yecla-PTC is delivered as one hardened block (``ptc_top``) that contains
four copies of the bank partition and the miss partition. Chip
integration sees only ``ptc_top``. The DPU instantiates it twice, once
for each 400G port group, and the two instances share nothing.

There are two revisions. The base revision has no tenant quota, and the
final drop adds the per-class quota of the Yecla-PTC interface. Both
are built to the same ports, outline and pin positions. Neither is signed
off. The base's top was routed on the frozen 58 um banks and finished
with its ECO stage in run r10, and the final drop's three levels have
been routed on the base's pins (its top again in run r10). The base's
bank changed in runs r11 and r12 (the slot state's timing) and was
routed again on the same pins. Its last database (r12c) passes its
whole sign-off run but for the die area goal. The clock figures below
are flat timing of the r10 top with that bank. The top itself was built
on the earlier bank's abstract and is built again on the new one next.

Hand-off views
--------------

``make views`` writes the views of both revisions from the final
databases of the flow. Each revision has a folder of its own,
``build/views/base/`` and ``build/views/quota/``, with one subfolder for
``ptc_top`` and one for each partition (``ptc_bank``, ``ptc_miss``).
Chip integration needs only the ``ptc_top`` folder. The partitions'
views are there for hierarchical checks and flat timing.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``LEVEL.gds``
     - the top's GDS contains both partitions, whose via cells are
       renamed after the partition
   * - abstract
     - ``LEVEL.lef``
     - every layer the block uses is blocked whole
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - SS, TT and FF, each written in an OpenROAD session of its own
   * - netlist
     - ``LEVEL.v``
     - final netlist without tap and fill cells
   * - parasitics
     - ``LEVEL.spef``
     - one file for all corners (see below)
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the SDC of each mode

Notes on the views:

- With several corners loaded in one session, the timing model gives the
  fast view the slow clock-to-output. Each corner is therefore written
  in a session of its own.
- The timing models are written from the final SDC without the driving
  cell of ``clk`` and ``aclk``, because the model would otherwise count
  that cell into every arc. The clock insertion inside the block is part
  of every arc, so the chip's timing needs no latency setting for it.
- The ASAP7 extraction rules hold a single model, and there are no RC
  corners. Each level has one SPEF, extracted by the flow's final report,
  and it serves SS, TT and FF alike.
- The top's SPEF covers the top's own nets. Flat timing takes each
  partition copy's nets from its partition's SPEF.
- The mode SDCs source the sign-off command's SDC helpers, which resolve
  the reference register of each port budget (see Port timing).
- The top's timing model is written against the partition views that
  the top's own flow read.

We write the views of one level alone with ``make views-REVISION-LEVEL``
(for example ``make views-base-ptc_bank``).
``make views`` does not run the flow. The final databases must exist,
which for the base means ``make BLOCK_VIEW_STAGE=6_final
finish-ptc_top``, and for the final drop ``make eco-quota`` and then the
same with ``FLOW_VARIANT=quota``. The final drop's mode SDCs come from
the patched copy that ``make eco-quota`` writes.

So far the views were written only for the base bank, from its final
database of run r4. Its LEF and Liberty files matched the views that the
top's flow reads. The top's final database does not exist in either
revision, nor do the final drop's partition databases.

Outline and pins
----------------

The die is 418.2 x 198.968 um in both revisions, the frozen outline
(Yecla-PTC implementation plan, section RTL freeze). The base's top was
routed and finished at this size in runs r7, r9 and r10.

Signal pins are on the west and south edges only, M4 on the west edge
and M5 on the south edge. Each group has a fixed span along its edge,
counted from the southwest corner. Inside a span the pin placer orders
the pins, so bits are not in index order. The final drop's flow takes
every pin from the base's own pin placement, so both revisions have the
same positions. The top's LEF gives the exact positions.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (um)
     - Placed in the r5 trial (um)
   * - ``lk1_*``, ``rs1_*``
     - west
     - 4 to 100
     - ``rs1_flags`` and ``rs1_nexthop`` 64.3 to 77.0, ``lk1_*`` and
       ``rs1_valid`` 96.7 to 100.0
   * - ``lk0_*``, ``rs0_*``
     - west
     - 100 to 196
     - ``rs0_*`` 100.4 to 109.8, ``lk0_*`` 114.4 to 149.1
   * - ``clk``, ``aclk``
     - south
     - 2 to 5
     - ``clk`` 2.0, ``aclk`` 5.0
   * - ``rst_n``, ``aresetn``, ``scan_*``
     - south
     - 5 to 40
     - ``scan_en`` 5.0, ``rst_n`` 9.4, ``scan_in`` 21.4 to 40.0,
       ``scan_out`` 29.4 to 38.9, ``aresetn`` 37.8, ``scan_mode`` 38.9
   * - ``axi_*``
     - south
     - 43 to 130.2, under ``u_miss``
     - 47.1 to 130.2

The r5 trial positions show the order along each edge. The final
positions come from the base top's final build, which has not run yet.

Signal routing inside the block uses M1 to M7, and M8 and M9 carry power
only. The LEF blocks every layer up to M9 over the whole block, so the
chip routes nothing across it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Period (func)
     - Period (shift)
     - Serves
   * - ``clk``
     - ``core_clk``
     - 1.000 ns
     - 10 ns
     - lanes, results, both partitions' core side, scan
   * - ``aclk``
     - ``axi_clk``
     - 1.333 ns
     - 10 ns
     - AXI read port, the AXI side of ``u_miss``

The clocks are asynchronous, and the block needs no relation between
them. Both enter at the southwest corner, where the DPU's clock spine
ends. Each pin is timed with a BUFx4_ASAP7_75t_R driver. Inside the
block, ``clk`` runs east along the south channel on a trunk with one tap
for each partition's clock pin.

The specification allows at most 595 ps of insertion from the clock pin
to any register of a domain, and 100 ps of skew. Port budgets count from
the mean clock arrival at the port registers, not from the pin. The
chip's spine must therefore bring ``clk`` to the block's pin earlier than
to the DPU registers that drive and sample the lanes, by the block's
insertion to its port registers. The same holds for ``aclk`` and the
registers on the AXI port. The Liberty views carry that insertion in their
arcs.

Both limits are met in flat timing of the base's r13 top with the r12c
bank and the r5 miss partition, skew with 20.3 ps to spare. The final drop's top is not yet within the skew limit
(145.1 ps at SS in r10). The chip should take the insertion from the
final Liberty views and not from the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``core_clk`` insertion, flat timing, SS
     - 524.7 ps (top registers 446.8 to 508.7 ps, banks 458.5 to 519.7 ps,
       ``u_miss`` 465.0 to 524.7 ps)
     - r13
   * - ``core_clk`` insertion, flat timing, FF
     - 347.5 ps
     - r13
   * - ``core_clk`` skew, flat timing
     - 78.0 ps at SS, 79.7 ps at FF
     - r13
   * - ``axi_clk`` registers, flat timing, SS
     - 290.4 to 312.8 ps
     - r13

Resets
------

``rst_n`` resets the core side and ``aresetn`` the AXI side. Both are
active low, asserted asynchronously and released synchronously inside
the block (a three-flop synchroniser in each domain and a two-flop
pipeline to the partitions). The chip needs no reset synchroniser of its
own.

- Each reset must be held low for at least 16 cycles of the slower
  running clock, 21.3 ns in func and 160 ns in shift.
- The resets may be asserted and released in any order. At power-up both
  are asserted, because each reset alone leaves the other side as it
  stands.
- From the first instant of a reset, the handshake outputs of its domain
  are low: ``lkN_ready`` and ``rsN_valid`` for ``rst_n``,
  ``axi_arvalid`` and ``axi_rready`` for ``aresetn``.
- The block bounds its own paths from the reset pins to one core period.
  The chip has no timing to meet on them beyond the minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Lanes ready again
   * - core alone
     - cached blocks, fetches, lookups in flight, registers (quotas too)
     - after the sketch is cleared (128 cycles) and the AXI side has
       acknowledged, under 200 cycles of ``clk`` after the reset ends
       when no burst is outstanding
   * - AXI alone
     - the AXI side, with waiting lookups answered with the error flag
     - lanes stay ready, and hits are served throughout
   * - both
     - as for a core reset
     - as for a core reset, once both resets have ended

These are the specification's bounds (Yecla-PTC interface, section
Resets). No recorded run measured the time to ready.

Port timing
-----------

The budgets are the specification's. Each input and output delay is the
part of the period used outside the block, counted from the mean clock
arrival at the block's port registers. The minimum is 0 on every port, so
the paths outside the block need no hold margin of their own.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Driver
     - Load
   * - ``lk0_*``, ``lk1_*``, ``rs0_*``, ``rs1_*``
     - ``core_clk``
     - 450 ps of 1,000 ps
     - BUFx2_ASAP7_75t_R
     - 5 fF
   * - ``axi_*``
     - ``axi_clk``
     - 530 ps of 1,333 ps
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``core_clk``, and ``axi_clk`` for chains 2 and 23
     - 20% of the period (200 ps in func, 2,000 ps in shift)
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     -
     -
     - BUFx4_ASAP7_75t_R
     -

The lane budget leaves room for the DPU's packet pipeline alongside, and
the AXI budget for the NoC router across the channel. Shift mode keeps the
lane and AXI budgets of func.

The top's sign-off in run r3 timed the block against these budgets. Its
worst paths, -9.5 ps of setup at SS and -8.2 ps of hold at FF, lie inside
the block and not on a port.

Power
-----

``VDD`` and ``VSS`` are pins on M9, 1.6 um wide stripes with each net
at a 10.8 um pitch, over an M8 mesh of the same width and pitch. M7 straps cross the whole die and take the
partitions' M6 straps and the top's own grid to the mesh.

The specification gives the block 3% of static drop on each rail and
shares it out as 1.0% inside a partition and 2.0% in the top's grid,
since the drops add. Sign-off feeds each net at the block's M9 pins at
the nominal supply, so the drop of the chip's grid up to those pins is
not part of the block's figures. That share is left to the chip, which
must hold it within its own budget less the block's 3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static drop, whole block from the M9 pins
     - 1.86% on ``VDD``, 1.73% on ``VSS``, worst over ``u_miss``
       (limit 2.0%), with each partition at its own sign-off power, in
       both revisions
     - r10
   * - static drop, bank from its own pins
     - passes 1.0%
     - r4
   * - static drop, miss partition from its own pins
     - passes 1.0%
     - r5
   * - power in the sign-off workload, typical corner
     - 219.6 mW
     - r3

We took the r3 figures on r3's top, with its earlier 62 um banks. The
drop has not been measured on the 418.2 um die or on the final drop.

Test
----

The block has full scan with 24 chains, and no chain mixes clock
domains. In shift mode both clocks run at 100 MHz from ``clk`` and
``aclk``, and ``scan_en`` and ``scan_mode`` are 1. In func mode both
must be held at 0. The kit's scan flop has only an inverting output, so
the chains invert, which the pattern generator must allow for.

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. The partitions'
chains are wired straight from the top's ports to the partition's pins,
and the top's own chains are stitched by location at each placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops, base
     - Flops, final drop
   * - 0, 1
     - top
     - ``core_clk``
     - 1,652 and 1,653 (r5 trial)
     - not measured
   * - 2
     - top
     - ``axi_clk``
     - 2 (r5 trial)
     - not measured
   * - 3 to 6, 7 to 10, 11 to 14, 15 to 18
     - ``u_bank0`` to ``u_bank3``, chains 0 to 3 of each
     - ``core_clk``
     - 396, 397, 396, 397 (r4)
     - 506, 507, 506, 507 (r5, global route)
   * - 19 to 22
     - ``u_miss``, chains 0 to 3
     - ``core_clk``
     - 1,578, 1,578, 1,578, 1,579 (r5)
     - 1,583, 1,583, 1,583, 1,584 (r5, global route)
   * - 23
     - ``u_miss``, chain 4
     - ``axi_clk``
     - 349 (r5)
     - 349 (r5, global route)

The top's own chains will change with its final build. The scan shift
simulation passed on every chain of the top (24 chains, run r3), of the
bank (run r4) and of the miss partition (run r5). It has not run on the
final drop.

Quota programming (final drop)
------------------------------

The final drop adds 16 write-only quota registers, one for each tenant
class. A quota limits the blocks that a class may hold in each bank. A
class at its quota still installs, but each install then replaces one
of its own blocks in that bank.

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

A quota is written with a REG_WRITE configuration beat on either lane:
``lkN_cfg`` = 1, ``lkN_tclass`` = 0, the index in ``lkN_len[7:0]`` and
the value in ``lkN_addr[5:0]``. The other data bits are ignored. The
result carries the configuration flag.

- A quota from 1 to 32 binds. A quota above 32 never binds, so at the
  reset value the final drop behaves as the base does.
- A quota of 0 stops the class's installs. Its cached blocks stay until
  they are invalidated or evicted.
- Writing a quota below a class's count evicts nothing.
- Quotas are kept through an AXI reset alone and return to 63 on a core
  reset.
- The base revision rejects 0x10 to 0x1F, and answers with the
  configuration and error flags. Software can tell the revisions apart
  by writing QUOTA_0 with its reset value, 63, ahead of any other quota
  write.

A write is applied in every bank and in ``u_miss`` at least four edges
before its result leaves. The windows in which a write meets an install
in flight are given in Yecla-PTC interface, section Quota timing at the
ports. The quota status flags
(``qst_full``) run only between the banks and the top and are not at
the block's ports.

Differences between the revisions
---------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Final drop
   * - registers 0x10 to 0x1F
     - rejected
     - QUOTA_0 to QUOTA_15
   * - installs and eviction
     - invalid slot first, then the tree pseudo-LRU
     - as the base below quota, the class's own blocks at quota, none at quota 0
   * - ports, outline, pin positions
     - as listed above
     - the same, taken from the base's pin placement
   * - top constraints
     - ``u_bank*/qst_full`` held at 0
     - ``qst_full`` driven by the quota counts and left free
   * - port budgets, clocks, resets, scan ports
     - as listed above
     - the same
   * - scan chain lengths
     - see Test
     - longer in the banks and ``u_miss`` (see Test)
   * - bank utilization
     - 44.0% (r4, final database)
     - 53.8% (r5, global route)
   * - views
     - ``build/views/base/``
     - ``build/views/quota/``

Only the final drop's bank has been routed (run r5), and its check of
frozen pins failed then because the flow had placed its pins afresh.
The flow now takes every pin from the base's pin placement, but no run
has checked it yet.

Figures on typical-only models
------------------------------

The kit's ``fakeram_256x128`` (the banks' data), ``fakeregfile_128x64``
(the top's completion buffer, the miss partition's replay queue and
sketch) and ``fakeregfile_64x64`` (the fill buffer) have only a typical
timing view. At every corner they keep their typical delays, with a 10%
derate instead of 5%. The following figures rest on them and are
estimates:

- Every timing figure on a path that starts or ends at one of these
  macros. Among them are the top's worst setup path, -9.5 ps at SS into a
  completion buffer macro (run r3), and the miss partition's -15.1 ps at
  SS into the waiter register file's read address (run r5).
- Every arc of the slow and fast Liberty views that passes through a
  macro.
- The static drop and power figures above. They take the macros' power
  from the plan's figures (3.0 mW per 256x128, 1.8 mW per 128x64 and
  1.2 mW per 64x64), not from a model.
