r8: partition input minimums from flat timing, and the final drop routed at every level
======================================================================================

Bank input minimums
-------------------

The bank's sign-off in r4 missed hold by 27 ps at FF on 146 dispatch
inputs, behind a 0 ps minimum input delay, while flat timing on r7 met
every one of those paths. ``make budget-fast`` and ``make budget-slow``
(``scripts/port_budget.tcl``, at 2e15a34) read the r7 hierarchy as flat
timing does and give, for each partition input, the earliest data
arrival at the partition's first cell, counted from the mean clock
arrival at that partition's registers. The smallest figure over the
four copies, in ps::

    Smallest over the copies, in ps from the partition's register mean
                        FF       SS
      ptc_bank  dsp0_*   70.4    161.7
      ptc_bank  dsp1_*   80.0    170.8
      ptc_bank  fil_*    46.2     92.2
      ptc_miss  mrq0_*   -4.8     13.4
      ptc_miss  mrq1_*   -5.4     12.8
      ptc_miss  axi_*     0.4      2.8

The bank's dispatch inputs now have a minimum of 40 ps and ``fil_data``
15 ps, each 30 ps or more under the top's figure (derivation in
``doc/constraints.rst``). ``signoff run signoff/ptc_bank.toml --only
slack`` on the r4 database with these constraints:

.. list-table::
   :header-rows: 1

   * - Hold, worst
     - r4, 0 ps minimums
     - r4, derived minimums
   * - FF
     - -27 ps (146 endpoints)
     - +6.3 ps
   * - TT
     - -25.4 ps
     - +10.6 ps
   * - SS
     - -25 ps
     - +15.2 ps

Setup is unchanged (-71.5 ps at the tag clock-gate enables). With only
the dispatch minimum raised, 32 ``fil_data`` inputs still missed by
4.2 ps at FF, which the 15 ps minimum covers.

The miss partition's request inputs arrive up to 5.4 ps before its
register mean at FF, so the top does not deliver the 0 ps that the
partition assumes there, and its minimums stay at 0. Its staging
registers meet hold in flat timing only because their own leaf is
early; the partition's own -12.7 ps stays open.

The r4 database was built against the old minimums, so its flow
repaired hold that the new constraints no longer ask for. ``make
signoff`` rebuilds the bank with the committed constraints; that run
was not made here.

Bank ECO stage
--------------

The r5 ECO route had been stopped after 3 h 29 min with five markers
left through 18 passes. Its DRC report at pass 15 named only the six
cells that the ECO adds::

    Short          net:net5455 net:eco_leaf_net_2                     (21.28, 41.54) M1
    Short          inst:beat_data[125] net:clknet_0_clk_regs          (20.88, 41.49) M1
    Short          net:clknet_2_0__leaf_g_slot[31].tag_clk
                   net:eco_split_net_25720                            (30.24, 106.14) M1
    Metal Spacing  net:_01930_ inst:_13253_                           (26.04, 104.02) M1

A first rerun added only two free sites around each new cell; it was
stopped in its first detailed-route pass, because a check of its global
route database showed the two split buffers still off the rows and the
padding without effect. The placement snapshot that locks unchanged
cells was taken after the
leaf copies and split buffers were made, so they were locked too and
never legalized: the split buffers stood off the rows, at (25.999,
103.867) um for one, and a leaf copy sat on its registers. From 90cc614
the snapshot comes first, and each new cell gets two free sites on
either side. At global route setup read -3.3 ps.

.. list-table::
   :header-rows: 1

   * - Detailed route (5 threads)
     - r5 ECO
     - r8 ECO
   * - markers after passes 0, 1, 2, 3
     - 5411, 1067, 721, 29
     - 5274, 912, 711, 55
   * - end
     - 5 markers after pass 16, stopped at 3 h 29 min (4 threads)
     - 0 after pass 7, 1 h 36 min

Sign-off of the ECO database (``signoff run signoff/ptc_bank.toml
--only`` every layout check, with the input minimums above):

.. list-table::
   :header-rows: 1

   * - Check
     - r4
     - r8 ECO
   * - setup at SS
     - -72 ps (35 endpoints)
     - -45.6 ps (25 endpoints), the tag clock-gate enables
   * - hold
     - -27 ps at FF
     - passes
   * - clock slew at TT
     - 65.6 ps on 2 pins
     - passes
   * - signal slew
     - 334 ps on 6 pins
     - passes
   * - LVS, IR, routing, equivalence
     - pass
     - pass

The tag clock gates sit on the branch that also clocks the macros
(``clkbuf_0_clk``), about 97 ps ahead of the leaf that launches
``in1_inv``, so they still sample their enable early. DRC passes in the same run.

Flat timing with the ECO database in the r7 top (``make flat-slow``,
``make flat-fast``, which now read the ECO netlist and SPEF) gives
setup -42.7 ps at SS (the same gate enables) and hold -0.3 ps at FF
(the top's scan hop), but the skew rises from 99.2 to 108.9 ps at SS and
103.7 ps at FF: the banks' latest registers (``slot_valid[5]``) come
9.7 ps later, since the ECO removes the clock nets' wires with every
other signal wire and the router lays them again. The top has not been
rebuilt on the ECO bank's views, whose latency its trunk would match.
Keeping the clock wires in the ECO is the next change to judge.
``make scan-ptc_bank`` passes on the ECO netlist (4 chains of 1,050
shifts).

Final drop
----------

The miss partition was routed from its r6 global route (the first
detailed route had been stopped): 0 markers after pass 11, in 3 h
43 min on eight threads, then finished. The top was built on the drop's
bank (final view) and the miss partition's global-route view, through
global route (setup +7.5 ps, hold +10.1 ps, no overflow) and detailed
route (0 markers in 1 h 13 min on six threads). It was then finished
with the miss partition's final view. Sign-off at each level, with
``--only`` and the checks named:

.. list-table::
   :header-rows: 1

   * - Check
     - ``ptc_bank`` (quota)
     - ``ptc_miss`` (quota)
     - ``ptc_top`` (quota)
   * - frozen (pins, order, outline)
     - pass
     - pins fail: 445 boxes 1 nm wider
     - pass
   * - setup at SS
     - -32.6 ps, quota victim choice
     - -21.5 ps (estimate), outputs -22.8 ps
     - pass
   * - hold
     - -2.4 ps at FF, one scan hop
     - -17.9 ps at TT, dispatch inputs
     - pass
   * - clocks
     - slew 105 ps at TT (42 pins), port skew 51.3 ps
     - slew 60.1 ps at TT (1 pin)
     - slew 96.1 ps at TT (9 pins)
   * - signal slew
     - pass
     - 345.5 ps at SS (13 pins)
     - 565.5 ps at SS (56 scan-enable pins)
   * - LVS
     - pass
     - pass
     - 4 shorts at ``u_miss``'s AXI pins
   * - DRC
     - pass
     - pass
     - not run
   * - function (bench, coverage lines and branches, mutants all and control)
     - pass, 100%, 100%, 96.7%, 90%
     - pass, 100%, 99.2%, 100%, 95%
     - pass, 100%, 99.3%, 93.3%, 95%

The drop's bank run (all checks but the function ones and ``levels``)
also passed IR, gatesim, electrical and equivalence; its function
figures come from the run with the bank-alone bench of the quota flags,
which counts as an extra bench and so not at a release.

Two faults of the flow came out of these runs:

- The drop's pins were placed from the base's pin placement file, which
  rounds centres to 1 nm, so 445 of the miss partition's edge pins came
  out 0.070 um across where the base's are 0.069 um. From d78aba9
  ``flow/common/base_pins.tcl`` copies every box from the base's placed
  database; on the drop's databases, after ``place_pins``, 0 of 1,050
  miss and 0 of 468 bank pins differ from the base's final database.
  The miss partition was not placed again.
- The top routed to ``u_miss``'s south-edge AXI pins against the
  global-route view, and the final GDS holds the partition's own wires
  there: four LVS shorts, and ``macros`` reports 12 differences between
  the two LEFs. The base top, routed on final views in r7, has neither.
  Global-route views serve for judging a top, not for its route.

Not run in this session: DRC and the function runs' gatesim of the
drop's top, and any ECO on the drop. The drop's miss partition run
also passed IR, power, equivalence and LVS.
