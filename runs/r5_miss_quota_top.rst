r5: the miss partition routed and through sign-off, the quota bank and a top trial at global route
==================================================================================================

Miss partition
--------------

r4's global-route database of the miss partition (the install choice
registered, repair inside the slew and capacitance limits) was routed
on eight threads at 93a900b. Detailed route took 2 h 54 min and ended
clean, against 3 h 10 min in r2.

The finishing step then went back to global route. A hook had been
checked out again during the detailed route, which left
``5_1_grt.odb`` older than it, and ORFS rebuilds by date down the
chain. The global route came out with the same guides (``route.guide``
byte-identical) and the second detailed route was stopped at once.
``do-finish do-gds`` then ran on the first route. The stage stamps now
date every earlier stage's results again at each check (38bd9f0):
after a touch of the global-route hook, the ORFS dry run of the
finishing step rebuilt nothing, where the old dating left
``do-5_1_grt`` and ``do-5_2_route`` in it.

``signoff run signoff/ptc_miss.toml`` at 93a900b gave ``SIGNOFF FAIL
ptc_miss: 25 passed; failed: electrical, record; open: slack``. DRC,
LVS, IR, routing, clocks, gatesim (24 of 24), bench, coverage, mutants
and equivalence pass::

    FAIL  record       wire_length_um: 3.522e+05, recorded as 3.4434e+05 (within 6.89e+03)
    FAIL  electrical   fail pending/slew/*: nothing fails under the pending row ptc_miss:electrical:slew/*: remove the row
    OPEN  slack        setup/func/SS: -0.015068 ns, u_ring.queue_read[1]$_SDFFE_PP0P_/QN to
                       u_waiters.u_records.u_macro/raddr_in[3]; 15 of 14170 endpoints miss
                       output_setup/func/SS: -0.02498 ns, u_install.fil_data[141]$_DFF_P_/QN to fil_data[141]
                       hold/func/FF: -0.012748 ns, mrq0_vrf[1] to u_staging.in0_miss[52]$_DFF_P_/D; 173 of 14166

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r5
   * - setup at SS
     - -34 ps (error flag to the install's bank)
     - -15.1 ps (ring read pointer to the waiter register file's address, an estimate)
   * - output setup at SS
     - -2.7 ps
     - -25.0 ps (``fil_data[141]``)
   * - hold at FF
     - -15 ps, 243 endpoints
     - -12.7 ps, 173 endpoints
   * - slew
     - 332 ps on 36 pins
     - none over 320 ps
   * - utilization, SLVT (own targets)
     - 48.5%, 10.0%
     - 48.4%, 8.2%

The slew row left ``signoff/pending``, and the figures were recorded
again (``--record`` with the routing, size, power, slack and design
checks). The own target checks pass (8 pass, one not applicable), and
the scan shift passes on 5 chains (``make scan-ptc_miss``).

Final drop's bank
-----------------

The quota RTL with the own-block victim decided a cycle after
FILL_ALLOC (4f399e7) was placed and globally routed at 58 x 175 um on
four threads (``FLOW_VARIANT=r5_quota``), with the base bank's flow.
The figures are read in a session of our own on the global-route
database (global-route parasitics, SDC read after them):

.. list-table::
   :header-rows: 1

   * - Bank at 58 x 175 um, global route
     - Cells
     - Cell area with taps
     - Utilization
     - Setup at SS
     - Hold at FF
   * - base (``r4_f58a``)
     - 13,398
     - 1,772 um2
     - 44.0%
     - -38.0 ps
     - -33.8 ps
   * - final drop, r4 (``r4_quota``)
     - 16,771
     - 2,238 um2
     - 55.5%
     - -161.4 ps
     - -22.9 ps
   * - final drop, r5 (``r5_quota``)
     - 15,842
     - 2,169 um2
     - 53.8%
     - +2.8 ps
     - -36.5 ps

Global route had no overflow. The tag clock-gate enables no longer lead
the list: the worst setup paths are the return outputs. Hold misses at
the dispatch inputs, as in the base (``in0_op[2]``). ``signoff run
signoff/ptc_bank_quota.toml --early`` on its placed database passed 5
of 5 checks (lock, placement, exceptions, constrained, sdc).

Top trial
---------

The top was built to global route on four threads
(``FLOW_VARIANT=r5_trial``) on the bank's r4 final views and the miss
partition's r4 global-route views, which give the 418.2 um die. Global
route had no overflow, and the flow's repair reached +6.7 ps of setup
and +9.7 ps of hold.

With the case analysis of ``u_bank*/qst_full`` lifted around the held
nets' repair ahead of global route, the worst ``qst_full`` register
input still had 449 ps of slew at global route. Lifted also around the
flow's repair with global-route parasitics (38bd9f0), no ``qst_full``
pin is over 320 ps. Two clock pins of the far groups remain over the
limit: ``partition_clock_far_gate_0/A`` at 371 ps and
``u_return.g_bank[3].u_gate.u_icg/GCLK`` at 354 ps.

The clock at SS with global-route parasitics shows the budget that item
2 of the closure asks for is not met:

.. list-table::
   :header-rows: 1

   * - Clock point
     - Arrival at SS
   * - ``u_miss/clk``
     - 262.1 ps
   * - ``u_bank0/clk`` to ``u_bank3/clk``
     - 389.0 to 397.3 ps
   * - top registers (3,317)
     - 351.5 to 676.0 ps, mean 595.7 ps

A bank's registers stand about 250 ps after its pin, so they would land
near 640 ps, against the 595 ps insertion limit.

Not run: the top's detailed route, sign-off, flat timing and IR drop on
these views.

The same database was then routed and finished in variant ``quota``
(eight threads, 4,149 s of detailed route, 0 violations).
``signoff run signoff/ptc_bank_quota.toml --only frozen`` against the
base's final database::

    FAIL  frozen       1 of 3 items passed
            fail pins: 460 changes: bank_id[0] (was M5 25.872 174.916 ..., is M5 38.256 174.916 ...) ...
            fail pin_order: 456 changes ...

The outline holds, but the flow placed the quota bank's pins afresh.
The final drop's flow must take the base's pin placement instead of
running the pin placer. No other check ran on the quota bank, and the
quota miss partition was taken to global route (``r5_quota``) without
a reading of its figures.
