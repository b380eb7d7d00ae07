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
