r14: lookups dispatched under the miss partition's hold, and slew at the partitions' pins
=========================================================================================

The top's arbiter stopped every lookup while ``u_miss`` held the
dispatch, so a lone hit on one lane waited for the other lane's misses.
The top now dispatches lookups under the hold and retries the held ones
that miss. The same run put a transition limit on the partitions' pins
into the top's constraints, and made ``make signoff`` build and judge
both revisions. The base bank and miss partition were built again on a
new machine, and the new top was placed on their placed views.

Hits behind the other lane's misses
-----------------------------------

Lane 1 looked up a new block in every cycle, outside the bank of a
cached block H, while lane 0 sent lone lookups of H. ``mst_hold`` was
high in about 99% of cycles, because entries retire only after their
install (one block in 72 to 90 cycles). The arbiter gated every lookup
with the hold, and no beat could pass an older beat of the other lane,
so lane 0's hits were accepted and then waited. The new directed run
(``hit_latency`` after ``workload``, seed 12) on the previous RTL::

  BENCH FAIL 40 of 40 hits of H left later than edge e + 8, the latest 1148 cycles after acceptance
  FIGURE hit_latency_under_misses_cycles 1148

The fix (d33a523) is in the top alone:

- The arbiter dispatches lookups under the hold and marks them held in
  the delay line. A held lookup that misses is written into its lane's
  retry queue (``rtl/ptc_top_retry.v``, eight entries) instead of
  ``mrq_``, and is dispatched again ahead of the lane's queue once the
  hold is low. ``u_miss`` receives exactly the misses it received before.
- A lane under the hold dispatches a lookup only while it has fewer than
  eight held lookups in flight or queued. A held lookup is resolved
  seven cycles after its dispatch decision, so a streaming lane never
  reaches eight.
- The arbiter keeps the acceptance order of queued beats with a barrier
  bit (INV or REG_WRITE). A beat may pass waiting beats of the other
  lane, never an older barrier.

Two reviews read the change, one of the rule against the requirements
and the plan and one of the RTL (design review rows H1 to H11). They
found that an INV stalled behind the other lane's held lookups for the
length of the hold, that installs slowed to half rate under the hold,
and that the arbiter's order update read its registers inside a
function, which Icarus evaluated only at time 0. INV and REG_WRITE may
now pass waiting beats of the other lane, a fill op takes its slot at
once under the hold, and the function takes its state as inputs. The
interface specification now states how a held lookup shares fetches,
the waiter order and the pseudo-LRU order that follow from the new rule.

.. list-table::
   :header-rows: 1

   * - Figure (bench, seed 12)
     - Previous RTL
     - Without INV passing
     - d33a523 and later
   * - lone hits beside the other lane's misses, latency
     - 525 to 1,148 cycles
     - 8 cycles
     - 8 cycles
   * - INV on the hitting lane beside the other lane's misses, result
     - not run
     - 466 to 893 cycles
     - 9 cycles
   * - hit-only workload, latency and throughput
     - 8 cycles, 2,000 per 1,000 cycles
     - 8 cycles, 2,000
     - 8 cycles, 2,000

The first mutant run on the new top left two survivors in the order
update (a pop from the middle of the order, by lane 1 alone and by both
lanes). No run made a lane pop from the middle of the order. The
follow-on run now swaps the lanes and adds a pass in which fill ops
hold lane 0's head while lane 1 passes its waiting beats beside
invalidates. Both mutants, applied by hand, fail that run on the
arbiter's order assertion (854c81d). The top's function check at
d33a523 read lines 99.8%, branches 99.1%, mutants 93.3% and 90.0% in
control.

The AXI reset run then failed once: a lookup accepted during an AXI
reset was held, retried after the acknowledge, and answered from a new
fetch while a later AXI reset was under way. The reference model judged
the result against the latest reset. It now judges it against the reset
in which the lookup was accepted, which is the rule of the interface
specification.

Transition limit at the partitions' pins
----------------------------------------

The partitions' timing views carry no transition limit, so r13's repair
and sign-off never saw 1,871 partition input pins above 150 ps (up to
970 ps at ``u_bank3``'s dispatch inputs, 1.6 ns at ``scan_en``).
``set_max_transition 320`` on the design (14cbebd) adds the kit's limit
at every partition and macro pin in both modes, and the ECO's long-net
step no longer exempts partition pins or nets between partitions
(60bdc9d). Flat timing reports the slew and load at the partitions'
pins.

The new top was placed by hand on the partitions' placed views
(``3_place``, four threads). With ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - r14 top
   * - setup WNS, TNS
     - +84.1 ps (``u_completion0.fetch_data``), 0
   * - worst slack into the arbiter, the retry queues, the lanes
     - +130.0 ps, +125.3 ps, +160.3 ps
   * - partition input pins above 320 ps
     - 15, all of them clock, ``scan_en`` and ``scan_mode`` pins, which
       the flow buffers at clock tree synthesis and global route
   * - worst data input pin of a partition
     - 203.0 ps (``u_bank1/fil_data[126]``), 514 of 2,363 pins above
       150 ps

Its clock tree stage then failed: hold repair against the placed views,
which carry no clock latency, inserted 6,019 buffers and stopped at
``RSZ-0060 Max buffer count reached`` with -205 ps left on
``axi_araddr[17]``. The top needs views with a clock tree past
placement. It was built again by hand to global route (six threads) on
the r14 bank's final views (before its ECO stage) and the r14 miss
partition's global-route views, which is a judging run only:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - r14 top
   * - setup WNS, TNS at SS
     - +5.9 ps (``u_completion1.u_fetch_gate`` enable), 0
   * - hold WNS
     - +15.0 ps
   * - worst setup into the arbiter, the retry queues, the lanes
     - +12.4 ps (``u_slot1_gate`` enable), +53.5 ps, +53.8 ps
   * - partition input pins above 150 ps, above 320 ps
     - 472, none (worst 228.4 ps at ``u_miss/qst_full[32]``); r13 had
       1,871 above 150 ps, up to 970 ps
   * - slew above 320 ps elsewhere
     - ``scan_out[4]`` to ``[6]`` and ``[15]`` (up to 458.9 ps), driven
       by the partitions' chain outputs straight to the top's ports, and
       ``qst_full[38]`` (323.1 ps)

Once the miss partition had finished, the top was built again by hand
(eight threads) on both partitions' final views, the bank's before its
ECO stage. At global route it read setup +5.0 ps at SS (the completion
buffer's write data), hold +14.9 ps, the arbiter +36.8 ps, no partition
input pin above 320 ps (worst 223.5 ps at ``u_bank3/fil_data[150]``,
491 above 150 ps), and one slew violation, 421.9 ps at ``scan_out[3]``.

It was then routed (0 markers) and finished, without its ECO stage. A
sign-off run of its slack and electrical checks on that database
(``--only slack,electrical``, with the configuration's database pointed
at the top's own final database):

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 top, routed, no ECO stage
   * - setup WNS, func, SS / TT / FF
     - +8.8 ps / +221.2 ps / +298.2 ps
   * - hold WNS, func, FF / TT / SS
     - +9.2 ps / +16.4 ps / +24.7 ps
   * - slack check
     - 42 of 42 items pass
   * - electrical
     - fails on 4 or 5 pins per corner: 366.9 ps at
       ``qst_full[33]`` and 354.3 ps at ``qst_full[39]`` (the top's
       registers of the banks' quota flags, zero in the base) and
       357.1 ps at ``scan_out[3]``; no partition input pin

::

  fail slew/func/SS: 5 pins over; worst qst_full[33]$_DFF_P_/D 0.3669 ns (at most 0.32), scan_out[3] 0.3571 ns (at most 0.32)

Flat timing at SS (``scripts/flat_timing slow`` with the r14 top's and
bank's final netlists and parasitics, the bank before its ECO stage)
read setup -46.2 ps on the bank's own INV compare into ``slot_filling``,
the path that the bank's ECO stage closed in r12c, hold +24.6 ps,
insertion 530.2 ps and skew 100.6 ps from the top to ``u_bank3``, which
the top's ECO stage had brought to 78.0 ps in r13. Its new partition pin
report ran on the real netlists for the first time. One input pin is
over 320 ps, 349.5 ps at ``u_bank1/fil_data[46]``, measured at a hold
buffer inside the bank.

Layout of the partitions
------------------------

This machine started without a build. The base bank (four threads) and
miss partition (eight threads) were built from synthesis at 39596ec,
then again from clock tree synthesis once ``partition_clock.tcl`` had
changed, since their clock tree stamps hold its hash. The bank routed
with 0 markers after 8 iterations. Its ECO stage was not run.

The miss partition was built on its frozen pins with r13's three fixes
(the AR queue's head register, the 400 ps input budget from the top
zone, the fill registers pulled to their pins) and routed with 0
markers. Its whole sign-off run (``signoff run signoff/ptc_miss.toml``,
without ``--record``) passed 27 checks, hold among them, which had
failed at -12.7 ps since r5, and electrical, DRC, LVS, IR, clocks,
gatesim and mutants. It failed two::

  fail setup/func/SS: -0.02611 ns (at least 0), u_ring.slot_complete[1]$_SDFF_PN0_/QN to u_answer.pointer[2]$_DFFE_PP_/D; 18 of 14182 endpoints miss
  fail output_setup/func/SS: -0.027798 ns (at least 0), u_install.fil_data[78]$_DFF_P_/QN to fil_data[78]; 118 of 378 endpoints miss

and the record check, since the run was not recorded and its wire
length (366,330 um) differs from r5's recorded 352,200 um. The pending
row of hold is removed, and those of setup give the r14 figures.

.. list-table::
   :header-rows: 1

   * - Miss partition, sign-off at SS and FF
     - r5
     - r14
   * - setup
     - -15.1 ps (15 endpoints, an estimate)
     - -26.1 ps (18 endpoints)
   * - output setup (``fil_data``)
     - -25.0 ps (5 endpoints)
     - -27.8 ps (118 endpoints)
   * - hold
     - -12.7 ps at FF (173 endpoints)
     - +5.3 ps at FF

Not run or not finished
-----------------------

- The top was routed on the new RTL and constraints only as a judging
  run, without its ECO stage and on the bank's database before its ECO
  stage. Its whole sign-off, the electrical misses above, flat setup
  and skew after both ECO stages, and scan are open.
- The final drop was not built again: its flat skew with the trunk
  balanced against its own views is not measured.
- The bank's and miss partition's function checks with the new bench
  ran only in the CI trial.
