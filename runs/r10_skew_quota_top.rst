r10: flat skew by the top's ECO, the drop's top from synthesis, and the bank's tag gates
=========================================================================================

Early cells in the top's ECO
----------------------------

The r9 trial's early-leaf step took only buffers named as tree leaves,
so the return registers that hang straight on the far clock gates
(``partition_clock_far_gate_*``) were never delayed, and the step took
the AXI clock's leaves as well. A session on the r9 database listed the
core-clock registers clocked before 460 ps at SS (208 pins, the
partition pins aside)::

    u_arbiter.slot1_control[6]  426.6  clkbuf_3_6_0_clk_regs     setup out 408.3  hold in 36.3
    u_return.g_bank[0].entry[7] 430.4  partition_clock_far_gate_8 setup out 204.4  hold in 45.3
    u_return.g_bank[2].entry[2] 431.2  partition_clock_far_gate_4 setup out 274.2  hold in 33.8
    u_return.g_bank[3].entry[9] 435.9  partition_clock_far_gate_1 setup out 133.6  hold in 43.6

The step in ``flow/common/eco.tcl`` now takes any clock cell of
``ECO_CLOCK_NAME`` whose registers include one clocked before the floor,
clock gates too, and walks the whole subtree below it. It skips a cell
with a macro, a partition or another clock's register below it, and
one where any register below it has less than ``ECO_CLOCK_SETUP_ROOM``
of setup slack on the paths that it launches or less than
``ECO_CLOCK_HOLD_ROOM`` of hold slack on the paths that it captures.

Two more changes came from the r9 trial's slew misses. Its repair ran
at the flow's 30% slew margin and buffered 97 nets on estimated wires
(``wire9068`` and others), and those buffers over ``u_miss`` were
legalized up to 44 um away; the top's ECO now repairs to the limit
itself (``ECO_SLEW_MARGIN=0``). A split buffer whose point falls inside
a macro or partition is moved 2 um past the nearest edge.

With the floor at 452 ps, 40 ps of setup room and 5 ps of hold room,
the ECO session put 13 delay buffers (BUFx4_ASAP7_75t_L, about 21 ps at
SS) ahead of nine far gates, two far direct drivers, one top leaf and
one leaf copy, and kept the second round's buffer on
``clkbuf_3_6_0_clk_regs`` for 4.3 ps of hold. Its earliest core-clock
register moved from 426.6 to 448.0 ps (without parasitics on the new
nets). Nine split buffers went in, none inside a partition, and the
repair resized nothing.

Detailed route on six threads ended with no marker after 1 h 10 min (one
spacing marker between ``aclk`` and ``scan_en`` at the south edge stood
for about twenty iterations). Sign-off of the layout and timing checks,
flat timing and scan on the result (r10a):

.. list-table::
   :header-rows: 1

   * - Check
     - r9 top
     - r10a, ECO stage
   * - setup at SS
     - +18.8 ps
     - +19.2 ps
   * - hold at FF
     - +7.7 ps
     - +3.8 ps
   * - clock slew at TT
     - 61.7 ps (8 pins)
     - pass
   * - signal slew at SS
     - 358 ps (2 pins)
     - 348 ps (3 pins)
   * - LVS, routing, macros
     - pass
     - pass
   * - flat skew at SS / FF
     - 116.3 / 109.7 ps
     - 93.4 / 95.6 ps
   * - flat setup at SS / hold at FF
     - -42.5 / +1.7 ps
     - -42.5 / +1.7 ps (the banks' own enables)
   * - flat hold at SS
     - not read
     - +19.6 ps
   * - scan shift
     - 24 chains pass
     - 24 chains pass

Two of the three slew pins are the loads of ``net4628``, whose driver
stands east of ``u_miss`` and whose loads stand west of it. Its split
point fell inside the partition, and the nearest edge was the east one,
beside the driver, so the split buffer drove the whole way round
(348 ps). The third is ``_19378_/Y``, an INVx1 driving ``qst_full[38]``
180 um to ``u_miss``, which the split step skipped because its only
load is a partition pin. For r10b the split point goes to the edge
that divides the way round the partition most evenly, and a partition
pin counts with the slew of its driver when the driver is a top cell.
The r10b ECO session split 31 nets, 20 of them bank-bound nets whose
drivers read 273 to 311 ps, and ``net4628``'s buffer went to the north
edge, at (88.8, 189.0) um. Detailed route on five threads, beside two
other routes and a DRC run, ended with no marker (route and finish
1 h 30 min):

.. list-table::
   :header-rows: 1

   * - Check
     - r10a
     - r10b
   * - setup at SS / hold at FF
     - +19.2 / +3.8 ps
     - +16.7 / +3.1 ps
   * - signal slew at SS
     - 348 ps (3 pins)
     - pass
   * - clock slew, LVS, routing, macros
     - pass
     - pass
   * - flat skew at SS / FF
     - 93.4 / 95.6 ps
     - 88.5 / 92.1 ps
   * - flat setup at SS
     - -42.5 ps
     - -42.5 ps (the banks' own enables)
   * - flat hold at SS / FF
     - +19.6 / +1.7 ps
     - +19.1 / +1.7 ps

From the r10b sign-off run and flat timing::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    slow  core_clk skew    88.5 ps  top to u_bank3, limit 100 ps  PASS
    fast  core_clk skew    92.1 ps  top to u_bank3, limit 100 ps  PASS
    core_clk registers, 15969 pins: latest 540.9 ps at u_bank3/slot_valid[5]$_SDFF_PN0_/CLK,
      earliest 452.4 ps at u_answer.g_entry[5].stored_answer[27]$_DFF_P_/CLK, spread 88.5 ps

Every layout and timing check that ran passes on r10b, so the top hands
off its ECO database (``ECO_LEVELS_base`` takes ``ptc_top``, and
sign-off, flat timing and scan read ``base_eco``). A second run on it
passed power, IR (1.86% on VDD and 1.73% on VSS at ``u_miss``, as in r7)
and DRC (no judged marker on 168 of 840 windows, 37 min), and ``make
scan-ptc_top`` shifted all 24 chains without a mismatch.

The drop's top from synthesis
-----------------------------

r9 placed the drop's top again from r8's floorplan, whose database took
its partition masters from the views read at synthesis, the miss
partition's global-route abstract among them. This run starts from the
synthesis database (``do-1_synth``, on the final views of r9) and goes
through floorplan, placement, clock tree and global route: no overflow,
setup +9.5 ps and hold +15.0 ps after the repair at global route.
Detailed route on six threads ended with no marker (route and finish
1 h 25 min).

Sign-off on the result, layout and timing checks first, then size,
power, IR, DRC and antenna in a run of their own:

.. list-table::
   :header-rows: 1

   * - Check
     - r9
     - r10
   * - setup at SS / hold at FF
     - +29.3 / +6.0 ps
     - +59.2 / +11.5 ps
   * - LVS
     - 7 shorts at ``u_miss``
     - pass
   * - ``macros`` (the miss partition's LEF)
     - 12 differences
     - pass
   * - signal slew at SS
     - 367 ps (11 scan-enable pins)
     - pass
   * - clock slew at TT
     - 88.1 ps (11 pins)
     - pass
   * - frozen, routing, clocks, electrical
     - frozen and routing pass
     - pass
   * - DRC
     - not run
     - pass (168 of 840 windows, 67 min)
   * - IR drop, VDD / VSS
     - not run
     - 1.86% / 1.73% at ``u_miss``

From the drop's r10 sign-off runs (the row was then removed, and a
later run on the final configuration passed slack, clocks, electrical,
macros, routing and frozen)::

    FAIL  lvs          7 of 8 items passed, 946 s
            fail pending/shorts: nothing fails under the pending row ptc_top_quota:lvs:shorts: remove the row
    PASS  drc          3 of 3 items passed, 4021 s
    drop/VDD 1.8603 % (at most 2), 13 mV at u_miss (85.43, 100.256)

The drop's sign-off configuration gave the partitions no power, and its
first IR run read 0.90% for a top of 39.4 mW. It now counts each
partition at its own sign-off's power, as the base's does (the drop's
bank 27.3 mW, its miss partition 68.1 mW, both r8), and the figure above
(216.7 mW) is from that run; it is an estimate, as the partitions' and
macros' power are stated figures.

Flat timing with the drop's bank (r6) and miss partition (r8) databases
and the base's constraints read 145.1 ps of skew at SS and 130.6 ps at
FF: the drop's top clocks its earliest registers (``u_arbiter``'s slot
control, on ``clkbuf_3_6_0_clk_regs``) at 403 ps, against 548.4 ps for
the drop's banks' latest. Setup (-32.6 ps) and hold at FF (-2.4 ps)
are the drop's bank's own paths.

The top's ECO stage was tried on the drop's top twice. With the base's
settings it put 261 delay buffers in and kept ``clkbuf_3_6_0_clk_regs``
for its 0.1 ps of hold, leaving the earliest register at 421 ps, so it
was stopped in detailed route. With a 455 ps floor, 30 ps of setup room
and the hold room given up to the ECO's hold repair, it put 319 delay
buffers and 179 hold buffers in (earliest register 455 ps) and routed
clean (1 h 24 min for the whole stage on six threads). Flat skew came to 116.9 ps at SS (the miss
partition's own earliest registers now set the low end) and 105.2 ps at
FF, and sign-off read -4.1 ps of hold at FF on 11 scan hops into
``core_rst_n``. The drop's top hands off its r10 database without the
ECO stage.

Bank tag gates, a clock-side trial
----------------------------------

The bank misses setup on the tag clock-gate enables (-45.6 ps in r8,
25 of 32 gates negative). The enables have 106 to 159 ps of hold slack
at FF, so the gates can sample later, but their registers must keep
their clock. Each gate's branch is the gate, one buffer and four
buffers to the 32 tag registers, about 90 ps at SS. Two versions of an
ECO step were tried on the r8 database in the ECO session only, each
judged against r8's own global-route database with the same
global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Version
     - Gate clock
     - Tag registers
     - Worst enable slack
     - Clock slew at SS
   * - r8
     - 176 to 203 ps
     - 262 to 301 ps
     - -40.4 ps (slot 17), 23 gates negative
     - 17 to 25 ps at the last buffers
   * - ICGx2_ASAP7_75t_SL, one BUFx24_ASAP7_75t_SL to the registers, two
       delay buffers
     - 230 to 274 ps
     - 284 to 344 ps
     - +12.1 ps (slot 22), none negative
     - 18 to 34 ps at the BUFx24
   * - ICGx4_ASAP7_75t_SL driving the registers alone, one delay buffer
     - 203 to 247 ps
     - 252 to 324 ps
     - -19.7 ps (slot 0), 6 gates negative
     - 75 to 140 ps at the registers

The one-buffer branch saves only about 17 ps, so the two delay buffers
that close the enables move the tag registers 20 to 55 ps later, which
would add to the banks' latest registers in flat timing (skew 116.3 ps
in r9). The gate driving its registers alone keeps them in place but
breaks the 60 ps clock slew limit and still misses by 19.7 ps. Neither
version was routed, and the step is not in the ECO script. About half
of the miss comes from the enable's logic: ``in1_inv`` selects lane 1's
compare mask, fans out to all 32 comparators, and the hit reduction,
``alloc_take`` and the victim choice follow before the 32 enables.

That worst path cannot occur. ``op_hit`` takes lane 1's match only for
a lookup, allocation or commit in lane 1, and ``in1_inv`` is set only
when lane 1 holds an INV, so whenever ``in1_inv`` moves the mask the
hit takes lane 0's match. A session on the r8 database with a false
path from ``in1_inv`` to the 32 enables (for the reading only; no such
exception is in the constraints, and it would need a proof of that
invariant) still read -33.8 ps, from ``in0_inv``: a lane-0 INV frees a
slot late from its compare, and a lane-1 allocation in the same cycle
picks its victim among the freed slots (``free_late``). That path is
real, so neither the exception nor the clock-side step closes the
enables, even together (about 12 and 20 ps). The fix is in the RTL: the
late free term, or the whole tag write, a cycle later with a bypass to
the compare.

Miss partition input hold, the top's side
-----------------------------------------

Flat timing of the r9 top read the earliest arrival at the miss
partition's first cell on each core input against the early clock of
the partition's register nearest its mean:

.. list-table::
   :header-rows: 1

   * - Ports
     - FF
     - TT
   * - ``dsp0_*``
     - 25.3 ps
     - 42.1 ps
   * - ``dsp1_*``
     - 13.5 ps
     - 29.1 ps
   * - ``mrq0_*``
     - 19.4 ps
     - 33.2 ps
   * - ``mrq1_*``
     - 18.6 ps
     - 33.4 ps

Flat hold is met at FF (+1.7 ps) and at TT (+11.5 ps). Against the
partition's mean, which ``make budget-fast`` uses, the same arrivals
stand about 20 ps lower, so the derivation in ``doc/constraints.rst``
still gives the miss partition no minimum input delay, and its hold
misses stay to be mended inside it.

Quota flags at a release
------------------------

The drop's bank meets its mutant bars only with the bank-alone bench of
the quota flags, which sign-off counts as an extra bench and so not at
a release. Its main bench, ``ptc_tb``, cannot check the flags: the
design check rejects a bench that reaches inside ``dut`` (a one-line
probe of ``dut.u_bank0.qst_full`` failed ``bench/inside`` in 13 s), and
the flags reach no port of ``ptc_top``. Without the extra bench the
drop's bank reads 25 of 30 over all modules (bar 26) and 18 of 20 in
control, coverage 100% of lines and branches (50 min run, with the
main bench's twelve runs taking 58 s). The five survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Why the ports cannot show it
   * - 13, 19, 23
     - the per-class counts and recount
     - they drive only ``qst_full``
   * - 2
     - slot 23's tag clock gate inverted
     - the slot takes its key half a cycle early in the cycle after its
       FILL_ALLOC, when lookups are kept off it, so only that cycle's
       recount changes
   * - 20
     - ``u_lru.named_excluded[17]`` stuck at 0
     - installs go one at a time, so no slot is filling when the next
       FILL_ALLOC reads the pseudo-LRU victim

For mutant 20, a counter added to a copy of the drop's bank saw no
filling slot at any of 6,191 FILL_ALLOCs over the twelve bench runs,
and the base's ``bank_named_excluded`` proof, adapted to the drop's
bank in a copy outside the repository, passed by induction in 5 s (and
failed on a deliberately wrong victim). The adapted proof is not yet in
``tests/proofs.mk``. The bar at a release therefore stays unmet for the
drop's bank with this draw.

Not run, and other notes
------------------------

- Gatesim, equivalence and the function checks did not run on r10b or
  on the drop's r10 top, and no whole sign-off run was made on either.
- Flat timing of the drop reads the base's constraints (the drop frees
  the ``qst_full`` pins at the top), which the skew figures do not
  depend on.
- The bank's and the miss partition's databases are those of r8 and
  r5. ``flow/common/eco.tcl`` changed again, so ``make eco-ptc_bank``
  will run the bank's ECO stage anew.
- r10a and r10b ran from the same r9 database and settings, and only
  the script's split step differs between them. The base's ECO
  database that sign-off reads (``base_eco``) is r10b's.
