r6: the top's clock rebuilt on the final partitions, and the final drop placed on the base's pins
================================================================================================

Top clock
---------

The r5 trial built the top on the r4 bank's final views to global
route. Its core-clock registers spanned 546.9 to 676.0 ps at SS, and
every partition's registers stood near 580 ps. The partition trunk
(``flow/common/partition_clock.tcl``) matches each partition pin and
each far group of top registers to the latest of them, then delays the
top's own tree to the same mean. In the trial the latest was far group
1, whose two return-path clock gates the placer had left up to 136 um
east of their registers::

    partition clock: match pass 0, register mean 303.5 ps, ... pins early by
        -148.6 -105.1 -123.1 -171.2 -205.2 21.9 -312.5 -165.3 ps
    u_return.g_bank[3].u_gate.u_icg  ICGx1  (253.2,188.6)  GCLK 513.6 ps, slew 353.8 ps

Each ICGx1 drove that wire to its buffer with up to 354 ps of slew, so
the group came 312 ps after the register mean, and the trunk put up to eight
delay buffers ahead of each bank pin and eleven ahead of the top's own
tree to match it.

Two changes to the far groups, each checked at global route:

- r6 moved each far clock gate to the centre of its registers. The
  reference became a bank pin, and the register mean fell from 596.0 to
  483.2 ps. The return registers of one bank still spread over up to
  100 um of the north channel behind one buffer (up to 283 ps of clock
  slew, 605.5 ps at the latest register), and the registers on a far
  driver itself came 80 ps ahead of the gated ones (431 ps).
- r7 clones a far clock gate once for each 20 um cluster of its
  registers (11 clones), and the registers on a far driver pass two
  buffers at the centre of each cluster of them, as gated registers
  pass their gate and its buffer.

Core-clock arrivals at SS at global route (``estimate_parasitics
-global_routing``, each run's own ``5_1_grt.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r5 trial (38bd9f0)
     - r6
     - r7
   * - top registers, earliest
     - 546.9 ps
     - 431.1 ps
     - 434.3 ps (a completion-buffer macro's write clock)
   * - top registers, mean
     - 596.0 ps
     - 483.2 ps
     - 483.1 ps
   * - top registers, latest
     - 676.0 ps
     - 605.5 ps
     - 528.4 ps
   * - bank pins
     - 389.0 to 397.3 ps
     - 283.0 to 291.8 ps
     - 283.9 to 292.8 ps
   * - miss partition pin
     - 260.0 ps
     - 207.7 ps
     - 207.2 ps
   * - setup at SS, hold at FF (flow)
     - +6.7 ps, +9.7 ps
     - +1.6 ps, +7.4 ps
     - +8.2 ps, +10.0 ps

The partitions' registers stand their views' internal latency after
the pin (207.7 ps in a bank, 279.8 ps in the miss partition), so at
r7's global route the banks' registers sit at about 492 to 500 ps and
the miss partition's at about 487 ps, inside the top's 434 to 528 ps.

Top route and sign-off (r7)
---------------------------

r7 was routed on six threads beside two other detailed routes at
d6c35fe, on the r4 bank's and r5 miss partition's final views (one
view per corner, each written in a session of its own). Detailed route
ended with no violation after 1 h 28 min, and ``signoff run
signoff/ptc_top.toml`` followed on the finished database::

    FAIL  slack        hold/func/FF: -0.000325 ns, u_lane0.write_pointer[0]$_SDFFE_PN0P_/QN to
                       u_arbiter.slot1_data[6]$_SDFF_PN0_/SI; 1 of 8977 endpoints miss
    OPEN  clocks       slew/func/TT: 66.264 ps (at most 60), u_lane1.g_entry[3].stored_entry[99]$_DFF_P_/CLK;
                       11 of 3317 pins over
    OPEN  electrical   slew/func/SS: 42 pins over; worst _19403_/Y 0.4199 ns (at most 0.32)
    FAIL  ir           pending/drop/*: nothing fails under the pending row ptc_top:ir:drop/*

Setup passes. The slack and IR failures were stale pending rows for
setup and IR, now removed. That run read 0.81% of IR drop on VDD, but
its power report gave the partitions no power, since their timing views
carry none (40.5 mW for the whole top, against 219.6 mW in r3). The
top's configuration now counts each partition at its own sign-off's
power (27.6 mW a bank in r4, 68.3 mW for the miss partition in r5), and
``--only size,power,ir,slack,routing --record`` then read::

    PASS  ir           drop/VDD 1.8641 % (at most 2), 13 mV at u_miss (85.43, 100.256)
                       drop/VSS 1.7304 % (at most 2), 12.1 mV at u_miss (85.43, 99.895)
    figures: power_mw=219.26

DRC failed only on the stale pending row for r3's twelve M6.AUX.3
markers, which r7 does not have (the deck ran on 168 of the die's 840
windows), and LVS passes. ``levels`` stays open because the partitions'
own sign-off runs fail, and the die area misses its goal as the banks'
outline does. The ``record`` figures (area, power, slack, wire length)
were written again with ``--record``.

The own checks pass on r7: ``make scan-ptc_top`` shifts all 24 chains
across the hierarchy without a mismatch, and ``make targets-ptc_top``
gives 17 pass (SLVT 10.4%, gaps 11.984 um, channels 12.000 um).

The slew misses are on inverters and repair buffers that drive long top
nets (``qst_full`` outputs among them), which detailed route made
longer than at the repair after global route. They call for the ECO
stage on the top, which was not run.

Flat timing (``make flat-slow``, ``make flat-fast``) on r7's top with
the r4 bank and the r5 miss partition:

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r7
   * - core_clk insertion at SS
     - 638.0 ps
     - 531.1 ps (``u_bank3``)
   * - core_clk skew at SS, at FF
     - 320.7 ps, 187.3 ps
     - 99.2 ps, 97.2 ps
   * - setup at SS
     - -34.2 ps
     - -68.7 ps, only the banks' own ``in1_inv`` paths
   * - hold at FF
     - -10.0 ps (51 endpoints into ``u_miss``)
     - -0.3 ps (one top scan hop); into ``u_miss`` +1.6 ps
   * - hold at SS
     - -2.6 ps
     - +19.4 ps

Skew meets its limit with under 1 ps to spare. The banks' registers are
the latest (up to 531.1 ps) and a return-path register the earliest
(431.9 ps). The dispatch inputs of the banks, which miss hold by 27 ps
at FF in the bank's own sign-off, meet hold in flat timing.

Top grid
--------

r3's top dropped 2.66% on VDD (limit 2%), worst over ``u_miss`` between
two M7 straps. Sign-off's solver takes 0.38 to 0.40 ohm a square on M6
to M9, so a 1.6 um M8 strap has 0.25 ohm/um and a 0.544 um M7 strap
0.74 ohm/um. By our estimate most of the drop lay along the M7 and M8
straps between their crossings. M8 and M9 carry no signals at the top,
so r7's grid has them at a 10.8 um pitch, half r3's. With the same
power as r3 (219.3 mW against 219.6 mW), r7 reads 1.86% on VDD and
1.73% on VSS, against 2.66% and 2.47%, worst at the same point. The
solver's voltage file gives only the cell pins on M1, so the drop by
layer was not read, and the share of M7 and M8 rests on the estimate.

Final drop on the base's pins
-----------------------------

The quota bank routed in r5 failed ``frozen`` on pins (460 changes)
and pin order (456), because the pin placer ran afresh on the changed
netlist. With ``FLOW_VARIANT=quota`` the flow now takes each pin from
the base's own pin placement (``flow/common/base_pins.tcl``, ahead of
the pin placement step). The pin regions are cleared first, since the
pin placer reads a placed pin inside its region as a taken slot and
stops (``PPL-0111`` in a trial on the base's placed database)::

    base_pins: every signal pin placed as in .../ptc_bank/base/3_2_place_iop.tcl
    [INFO PPL-0002] Number of I/O             0

Both partitions of the final drop were rebuilt this way at f6fc1ae.
Their figures at global route (the project's ``grt_report``, cells with
taps over the core less macros):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - Setup at SS
     - Hold at FF
   * - bank (quota)
     - 15,940
     - 54.0%
     - +2.1 ps
     - -36.1 ps
   * - miss partition (quota)
     - 44,900
     - 48.9%
     - -20.4 ps
     - -17.1 ps

The quota bank was routed clean (2 h 35 min on four to five threads
beside other runs, restarted once from its global route after its
first detailed route was stopped by mistake) and finished at f6fc1ae.
``signoff run signoff/ptc_bank_quota.toml --only
frozen,size,placement,routing,goals``::

    PASS  frozen       3 of 3 items passed
    PASS  routing      6 of 6 items passed
    FAIL  goals        die_area_um2: 10150 (at most 9600)

So the final drop's bank keeps the base's pins, pin order and outline.
Its die area misses the goal exactly as the base's does. The own target
script reads 54.0% utilization on its final database (2,176.6 um2 of
cells and taps) and 6.4% SLVT. No other check of the quota bank ran.

The quota miss partition's detailed route was stopped after 1 h at
about 16,000 violations of its first pass, to free the cores for the
top, so it stands at global route.

The function checks of the final drop's bank (``signoff run
signoff/ptc_bank_quota.toml --only lock,design,bench,coverage,mutants``
on an export of b47782f) passed design, bench and coverage and failed
mutants at 83.3% (25 of 30, at least 85). Survivors 13, 19 and 23 sit
in the class counts and 2 in a tag clock gate, and each changes only
``qst_full``, which nothing in the final drop reads. Survivor 90 is
killed by the step added in c435a4b, which was not in that run.

ECO stage on the bank
---------------------

``make eco-ptc_bank`` (``flow/common/eco.tcl``, b47782f) takes r5's
edits from the trial script into a stage of the flow: three long nets
split, leaf buffers copied beside four far registers, setup repair by
sizing and a hold repair that may not cost setup, with unchanged cells
locked while the new ones are legalized. Incremental global routing
starts from the final database's guides, so only the changed nets get
new ones. Every signal wire is then removed and the flow's own detailed
route runs on the kept guides in the variant ``base_eco``. Routing only
the changed nets over the kept wires had failed twice in r5.

The session on r4's final database, with its own extraction read into
both corners::

    eco: before                     eco: after, global route
    worst slack max -71.5           worst slack max -7.5
    worst slack min -27.6           worst slack min -76.1

The figures after the edits are read with global-route parasitics on
every net, the clock nets included, so they are not sign-off figures.
In r5's trial the same reading gave -93 ps of setup and -66 ps of hold. The setup repair used wire-load models for the nets it changed
(``EST-0027``), since the session had no estimated parasitics of its
own. Detailed route ran on four threads beside three other runs. It was
stopped after 3 h 29 min, still between 6 and 12 violations in its
later passes, so no finished database, extraction or sign-off run of
the ECO exists.
