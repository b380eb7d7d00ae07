r16: configuration beats pass held lookups, and both tops built again
=====================================================================

A lone hit on one lane could wait more than 1,000 cycles when the other
lane had an INV or REG_WRITE queued behind its own lookups while the miss
partition held the dispatch. Run r16 changes the top's dispatch rule so
that such a beat never waits for the hold or for retries, and builds
both revisions' tops again from synthesis on the partitions' final
views. The partitions were not built again.

Configuration beats behind held lookups
---------------------------------------

With the miss partition's hold high and eight held lookups of lane 1
unanswered, lane 1 dispatched no lookup until the hold fell. An INV or
REG_WRITE queued behind those lookups waited with them, and no later
beat of lane 0 may pass it. The new bench step "lone hits beside
configuration beats" (``test=hit_latency``) sends lane 0's hit in the
cycle after lane 1's REG_WRITE or INV is accepted, while lane 1 misses on
fresh blocks outside the hit's bank. On the RTL before the change (seed
12)::

  BENCH FAIL 6 of 20 hits beside configuration beats on lane 0 left later than 12 cycles after acceptance, the latest after 999
  BENCH FAIL 3 of 10 hits beside configuration beats on lane 1 left later than 12 cycles after acceptance, the latest after 924

The fix lets a lane's first INV or REG_WRITE leave in place of the
lane's queue head, and in place of its retries, while that head has an
older result of its lane pending. The head then has no latency to keep,
and every beat passed was accepted before the barrier, so it may see
either version. The completion buffer gives the arbiter its next
sequence number to leave, and the lane queue shows its first barrier
behind the head. A barrier that leaves this way marks its entry taken,
and the head steps over taken entries.

.. list-table::
   :header-rows: 1

   * - Bench figure
     - Before
     - After
   * - lone hits beside configuration beats, latest (seed 12)
     - 999 cycles, 9 of 30 over 12
     - 9 cycles (8 in 28 of 30)
   * - lone hits beside the other lane's misses
     - 8 cycles
     - 8 cycles
   * - hit-only workload
     - 8 cycles, 2,000 results per 1,000 cycles
     - 8 cycles, 2,000 results per 1,000 cycles

A hit that leaves at 9 cycles lost its slot to a fill op beside the
configuration beat, which the interface specification lists as a cause.

The change was reviewed against the plan and the interface
specification before the layout (design review rows H11 to H13). The
review found no ordering fault. It found that a stream of configuration
beats can pass a head that could have gone, which the specification now
lists, and that a lookup carrying a rejected INV_MASK's result was judged
by the wrong sequence number, which the arbiter now takes from the
INV_MASK result.

The first version of the rule moved the entries behind a departing
barrier up one place. The grant then reached the lane queue's clock gate
enables and all four entries' data selects. The base top's first
placement read -8.1 ps at those data inputs, and the tree step's repair
stood at -58 ps after 960 iterations::

  960* | ... | -58.737 | -2578.0 | -16390.3 | 1375 | u_lane1.g_entry\[3\].u_gate.u_icg/ENA

That run was stopped, and the taken flags replaced the move-up (76a1d1d).

Final drop's bank ECO
---------------------

``make FLOW_VARIANT=quota eco-ptc_bank`` ran the bank's ECO stage on the
drop's r15 database (setup -32.7 ps). The first pass repaired the
ECO session's own timing to +5.0 ps, but once routed and extracted the
second pass read::

  eco: before
  worst slack max -53.6

and its repair_timing crashed (signal 11 in ``Resizer::stitchTrees``
under ``UnbufferMove``). This is the third ECO of the drop's bank that
lost setup (r9, r13, r16), so the drop keeps handing off the bank's own
final database.

Final drop's miss partition: AXI port skew and clock slew
---------------------------------------------------------

The miss partition was not built again. Its routed database was read
with OpenSTA and the sign-off SPEF to find the cause of the two clock
misses of r15. Both trees were balanced when they were built, and both
misses come from clock wire that the placement estimate did not see.

- Port skew. All 256 ``u_fetch.beat_data`` registers hang behind one
  clock gate. The 64 late ones sit on four leaves near the south edge,
  fed by the net ``clknet_1_0__leaf_u_fetch.beat_clk``. That net routes
  188 um (68 um of it on M3) around the west side instead of about
  20 um south, against 118 um in the base. It has no non-default rule.
  The leaves' input slew is 230 ps at SS, and the registers arrive at up
  to 336.9 ps against a mean of 268.5 ps (base 229.8 ps).
- Clock slew. ``u_table.m2_admit`` is placed 40 um from its tree buffer,
  next to its two loads and away from the other 81 sinks of its gated
  clock. The buffer's own output slew is 25.9 ps at TT, so the
  65.8 ps come from the wire alone.

Fixes that follow from this, not yet run: route clock nets on M4 to M6,
time the port registers' leaves again after global route, and give a
clock sink far from its tree buffer a buffer of its own in the tree
step, as the ECO stage does for the top and the bank.

Drop top pins and the stage stamps
----------------------------------

The drop's top copies its pins from the base top's placed database
(``BASE_PIN_DATABASE``). Its first r16 build was started beside the base
top's, before the base had been placed again, so it copied the pins of
an earlier base placement. Its sign-off run then failed ``frozen``::

  fail pins: 185 changes: lk0_addr[0] (was M4 0.0 103.2 0.084 103.224, is M4 0.0 149.568 0.084 149.592), ...

``make`` did not rebuild it after the base was placed, because the
stage stamps hash only files inside the checkout and ``build/eco``, and
the base's placed database lies in the work folder. Only the finishing
step ran again, for the partitions' GDS views. The drop's top was built
again from placement by removing its placement stamp. The stamps still
do not cover that database, so ``make signoff``'s order (the base
first) is what keeps the pins equal. This is left open.

Both tops
---------

Both tops were built from synthesis at 76a1d1d with eight threads each,
side by side. At global route both read about -23 ps at the dispatch
slots' clock gate enables (``u_arbiter.u_slot0_gate`` and
``u_slot1_gate``), which the grant reaches, and which the new rule's
position compare made deeper. The base top routed in 62 minutes with no
marker and then ran both passes of its ECO stage. The drop's top has no
ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's slack, clocks, electrical, routing and corners)
     - Base, before its ECO stage
     - Base, after both passes
     - Final drop
   * - setup at SS
     - -36.7 ps (completion buffer write data)
     - +5.3 ps
     - -7.7 ps (slot 1 clock gate enable)
   * - hold at FF
     - met
     - +4.4 ps
     - met
   * - slew
     - 388.3 ps at ``_18574_/A2``
     - met
     - 337.7 ps at ``scan_out[3]``
   * - clock slew
     - not judged
     - met (81.0 ps at TT in r15)
     - met (61.7 ps at TT in r15)
   * - flat setup at SS
     -
     - -26.1 ps (the miss partition's own)
     - -29.6 ps (the bank's own)
   * - flat hold at SS and FF
     -
     - +11.3 ps and +1.8 ps
     - -22.7 ps and -9.1 ps (``scan_in[2]`` into ``axi_rst_pipe[1]``)
   * - flat skew at SS and FF
     -
     - 97.3 ps and 88.3 ps
     - 125.9 ps and 112.2 ps (138.8 ps at SS in r15)

The base's worst path before the ECO stage ran through one net with
388 ps of slew (``wire13797`` into ``_18574_``), which the stage split::

  eco: net13793 splits, 1 of 1 loads over 224 ps, worst 388 ps, buffer at (105.1, 189.0)

The drop's skew keeps its cause: the base's ECO stage delays the top's
early clock cells, and the drop has no such stage, since its trial in
r10 broke hold on scan hops. The next step for both tops is to enable
the dispatch slots' clock gates from the candidates' valid flags and let
the grant select only the data, which the flops then time with the
clock tree's delay to spare.

A second run on the base top's ECO database passed LVS, IR drop and
power. Not run on r16: the whole sign-off run of either top (DRC, the
bench on the netlists, gatesim, and LVS on the drop), the scan shift and
target checks of the tops, and ``make signoff`` as one run. The partitions were not built
again, so their pending rows keep their r14 and r15 figures.
