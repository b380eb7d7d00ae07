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

Every layout and timing check that ran passes on r10b, so the top hands
off its ECO database (``ECO_LEVELS_base`` takes ``ptc_top``, and
sign-off, flat timing and scan read ``base_eco``).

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
``alloc_take`` and the victim choice follow before the 32 enables. An
allocation compares exactly, so its presence check need not pass
through the invalidate's mask select; that RTL change, or the tag write
a cycle later with a bypass to the compare, is the next attempt.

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
