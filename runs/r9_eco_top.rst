r9: the miss partition's input hold, ECO trials and the base top on the ECO bank
================================================================================

Miss partition input hold
-------------------------

The miss partition's sign-off (r5) misses hold by 9 to 13 ps at every
corner on 173 staging and dispatch input registers. A session of our own
with only the fast corner loaded, on the r5 database and the flow's SDC,
gives the same -12.7 ps as sign-off, on the same path::

    u_ring.g_slot[1].key[0]$_DFF_P_/CLK   177.1   reference pin, early clock
    mrq0_vrf[1] (in)                      179.6
    input1090/Y (BUFx2_ASAP7_75t_L)       194.6
    u_staging.in0_miss[52]$_DFF_P_/D      196.6   data arrival
    u_staging.in0_miss[52]$_DFF_P_/CLK    196.0   late clock
    clock uncertainty                       8.0
    library hold time                       5.3
    slack                                 -12.7

Both registers stand at about 186 ps before the 5% derate, close to the
partition's register mean at FF (190.9 ps). The budget counts from the
reference pin's early clock, and the capture register's late clock is
about 19 ps after it, with no reconvergence credit between the two. A
path of an input buffer and a wire therefore needs about 33 ps at FF,
and has 17 to 20 ps.

The setup side leaves little room to add delay. Of the 362 endpoints
that the ECO session found inside its 8 ps hold margin, the setup slack
at SS was (ps):

.. list-table::
   :header-rows: 1

   * - Setup slack at SS
     - under 10
     - 10 to 20
     - 20 to 30
     - 30 to 40
     - over 250
   * - Endpoints
     - 84
     - 147
     - 50
     - 4
     - 76

A delay cell adds about twice as much at SS as at FF, so about 16 ps
at FF costs some 32 ps at SS. The flow's hold repair and the ECO's
``repair_timing -hold`` both stop with RSZ-0064 (71 buffers in the ECO
session, worst slack unchanged at -11.6 ps). The ECO stage now puts a
delay buffer ahead of any endpoint still inside the margin that has
``ECO_HOLD_SETUP_ROOM`` of setup slack (``flow/common/eco.tcl``, d8d22a0),
which took 14 endpoints at 25 ps. The fix that fits is a delay that
grows less than twice from FF to SS (wire between the input buffer and
the register), or less insertion delay under the derate.

A first version of the ECO step read the setup slack of each endpoint
while walking the path ends, and timing updates freed them: a check
session that read the hold slack the same way crashed (signal 11 in
``sta::Properties::getProperty``). The step now collects the endpoints
first.

Final drop's bank ECO trial
---------------------------

``flow/common/eco.tcl`` ran on the drop's r6 database (variant
``quota_eco``, five threads): seven long nets split, 71 cells resized,
3 hold buffers, no leaf copies. Detailed route reached 0 markers in
1 h 45 min. Sign-off (``--only`` the layout and timing checks, without
DRC, IR and gatesim):

.. list-table::
   :header-rows: 1

   * - Check
     - r6 database (r8)
     - ECO trial (r9)
   * - setup at SS
     - -32.6 ps (40 endpoints)
     - -45.4 ps (33 endpoints), ``in0_key[29]`` to ``u_lru.node[2]``
   * - hold
     - -2.4 ps at FF
     - +5.8 ps
   * - clock slew at TT
     - 105.0 ps (42 pins)
     - 104.8 ps (45 pins)
   * - port skew
     - 51.3 ps
     - 50.7 ps
   * - signal slew, capacitance
     - pass
     - 469 ps on 3 pins, 24.9 fF on ``wire5958/Y``

The slow clock pins are the ``tenant_class`` registers on the slot tag
gates' branches (``clknet_2_3_0_g_slot[30].tag_clk``), which the ECO's
leaf copies do not cover, since it looks only at the register tree's
leaf buffers. The slew misses are on a net whose new route is longer
(460 ps already at the ECO's global route). The trial is worse on
setup and electrical, so the drop's bank keeps its r6 database
(5f8be76).

Base top on the bank's ECO views
--------------------------------

The top was built again from placement (variant ``base``, seven threads
to global route and six to detailed route) on the bank's ECO views and
the r5 miss partition, with three changes to ``flow/ptc_top/config.mk``
(d8d22a0): clusters of 12 registers instead of 16 (r7's leaves reached
66 ps of clock slew at TT), a slew margin of 30% instead of 15% (r7's
long nets broke the slew limit after detailed route), and a hold margin
of 15 ps instead of 10 (r7's top scan hop missed by 0.3 ps). The trunk
matched the partitions to the top's register mean of 486.8 ps at SS
(banks 470.6 to 485.1 ps, miss partition 480.6 ps). Global route had no
overflow, with setup +9.4 ps and hold +15.0 ps after repair, and 3,277
hold buffers went in after the tree. Detailed route reached 0 markers in
1 h 18 min.

.. list-table::
   :header-rows: 1

   * - Check
     - r7 top (r4 bank)
     - r9 top (ECO bank)
   * - setup at SS
     - pass
     - pass, +18.8 ps
   * - hold
     - -0.3 ps at FF, one scan hop
     - pass, +7.7 ps
   * - clock slew at TT
     - 66.3 ps on 11 pins
     - 61.7 ps on 8 pins
   * - signal slew at SS
     - 420 ps on 42 pins
     - 358 ps on 2 pins (``qst_full[57]/D``, ``_19378_/Y``)
   * - LVS, routing, macros
     - pass
     - pass
   * - flat hold at FF
     - -0.3 ps
     - +1.7 ps
   * - flat setup at SS
     - -42.7 ps (with the ECO bank)
     - -42.5 ps, the banks' own tag gate enables
   * - flat skew at SS / FF
     - 108.9 / 103.7 ps (with the ECO bank)
     - 116.3 / 109.7 ps

The sign-off run left out DRC, IR, gatesim and the function checks.
Flat skew grew, because the top's own registers now spread from 426.6 to
512.8 ps at SS, and the earliest (``u_arbiter.slot1_control[6]``) stand
116.3 ps before the banks' latest (``u_bank3/slot_valid[5]``, 542.9 ps).
Each bank's registers spread over 71 ps by themselves.

The slow clock pins hang on gated branches 50 to 58 um from their
buffer (``clkbuf_3_0_0_u_lane1.g_entry[1].entry_clk``, ten registers),
which the ECO stage's leaf copies did not reach, since it took only
buffers named as the register tree's leaves.

Miss partition ECO trial
------------------------

The ECO stage ran on the r5 database with the settings now in
``flow/flow.mk`` (hold margin 8 ps). The session's setup repair resized
97 cells (worst -25.6 ps, +2.4 ps on its own estimate for the new
nets), and at global route it read -22.4 ps of setup and -16.6 ps of
hold. Detailed route on seven threads was stopped in its second pass,
after 1 h 42 min, to give the top's ECO the cores: with the hold misses
left by the narrow window above, it could not have closed the
partition in this run. The partition hands off its r5 database.

Final drop's top
----------------

The drop's top was placed and routed again on the drop's bank (its r6
database) and the miss partition's final view, from r8's floorplan.
Sign-off of the same checks as the base top: slack passes (setup
+29.3 ps, hold +6.0 ps), frozen passes, and clock slew (88.1 ps on 11
pins), scan-enable slew (367 ps on 11 pins, 565 ps on 56 in r8), LVS
(7 shorts at ``u_miss``'s south edge) and ``macros`` (12 differences in
``ptc_miss``'s LEF) fail. The last two have one cause, which r8 put down
to routing on the global-route view: the top's database takes its
partition masters at floorplan, and r8's floorplan read the miss
partition's global-route abstract, so this run routed against the early
obstructions too. The drop's top must be built again from its floorplan
on the final views, as ``make`` does, since it hashes the views into
the synthesis stage's stamp.

Top ECO trial
-------------

The ECO stage ran on the r9 top with the top's settings in
``flow/ptc_top/flow.mk``. Three changes to ``flow/common/eco.tcl`` came
with it: every tree buffer that drives registers counts as a leaf for
the leaf copies (four copies, for the ``u_lane1`` and ``u_arbiter``
gated branches above), a split buffer for a lone far load or a net whose
loads are all far goes halfway from the driver, and partition pins are
left out of the slew scan (their views carry no limit, and 443 nets into
the partitions read up to 2.7 ns in the ECO session). The new early-leaf
step put eight delay buffers ahead of leaves clocked before 450 ps at
SS. The first two tries stopped on our own errors (``insert_buffer``
names its buffer with a suffix, so the step now builds the buffer in
the database), and the detailed route first stopped because the
``base_eco`` variant had no partition views; ``make eco-ptc_top`` now
links them. Detailed route reached 0 markers in 32 min on twelve
threads.

.. list-table::
   :header-rows: 1

   * - Check
     - r9 top
     - ECO trial
   * - setup at SS
     - +18.8 ps
     - -117.1 ps (14 endpoints), ``u_return.g_bank[3].entry[11]`` to the completion buffer's write data
   * - hold at FF
     - +7.7 ps
     - -3.4 ps, one ``qst_full`` scan hop
   * - clock slew at TT
     - 61.7 ps (8 pins)
     - 60.3 ps (3 pins)
   * - signal slew at SS
     - 358 ps (2 pins)
     - 854 ps (27 pins), capacitance 42.1 fF (6 pins)
   * - flat skew at SS / FF
     - 116.3 / 109.7 ps
     - 113.5 / 94.8 ps
   * - flat setup / hold
     - -42.5 ps (banks' own) / +1.7 ps
     - -117.1 ps / -21.0 ps at FF, and the AXI clock's insertion rose from 315.6 to 387.3 ps

The early-leaf step took every clock's leaves, the AXI clock's too, and
delayed the return registers that feed the completion buffers, whose
macros are clocked at 431 to 443 ps. With every signal wire laid again,
the halfway split buffers that landed inside ``u_miss`` were legalized
up to 44 um away, and new long nets broke the slew limit. The trial is
worse on every check but skew, so the top hands off its r9 database
(a2b5f95). The step needs a clock filter and a check of the setup of
the delayed registers' paths before it is used again.

Proofs and survivors
--------------------

``bank_single_hit`` now checks one free pair of slots, with only that
pair's tags assumed distinct, and proves in 14 s (c5ecb8f); every run of
``make proofs`` ends with its expected verdict. The top's two mutant
survivors were applied by hand to copies of the RTL, and each passed all
twelve bench runs; the reasons why neither can be seen at the ports are
in ``tests/cases/directed.rst`` (746451f).

Not run, and other notes
------------------------

- DRC, IR, gatesim and the function checks were left out of every r9
  sign-off run.
- The drop's miss partition was not placed again with the exact pin
  boxes, and none of its misses changed.
- The bank's ECO database, which the bank hands off, was made in r8 with
  the ECO script as of aa08f11. The steps added since (leaf copies on
  gated branches, delay buffers for hold and for early leaves, halfway
  split buffers) have not run on the base bank, and ``make
  eco-ptc_bank`` will run the script again, since its stamp hashes it.
- The bank's base synthesis results (``1_*``) were written again at
  04:44 by a make call that ran the bank's synthesis stage alone. The
  netlist has the same 1,582 register names as the bank's ECO database,
  and no later stage was run from it.
