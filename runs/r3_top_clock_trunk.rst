r3: the miss partition finished, and the top's clock rebuilt
===========================================================

Run r3 starts from r2's databases: the bank's final database (665850e)
and the miss partition's clean routed database (3923d04). The
partitions' views for the top were written from their final databases
(``make BLOCK_VIEW_STAGE=6_final abstract-ptc_bank abstract-ptc_miss``,
one corner a session), and the top was built again from synthesis on
them, twelve threads.

Miss partition
--------------

``do-finish do-gds`` on r2's ``5_route.odb`` (eight threads) gave the
final database and GDS. ``signoff run signoff/ptc_miss.toml --record``
at 1da53df::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 29 constant outputs not listed under [[allow]] ...
            fail unread_input: 82 unread inputs not listed under [[allow]] ...
    FAIL  electrical   9 of 13 items passed
            fail slew/func/FF: 36 pins over; worst _50085_/A1 0.3321 ns (at most 0.32)
    FAIL  slack        34 of 42 items passed
            fail setup/func/SS: -0.034167 ns (at least 0), u_fetch.error_seen[1]$_SDFFE_PP0N_/QN
                 to u_install.frq_bank[0]$_DFFE_PP_/D; 17 of 14156 endpoints miss
            fail hold/func/FF: -0.015068 ns (at least 0), mrq1_seq[2] to
                 u_staging.in1_miss[20]$_DFF_P_/D; 243 of 14152 endpoints miss
    SIGNOFF FAIL ptc_miss (not signed off): 24 passed; failed: structure, slack, electrical

The constant AR fields, the unread R ID and RRESP[0], the dispatch
bank index (the partition computes it from the key's hash), the class
and quota inputs of the final drop and ``scan_mode`` are now listed
under ``[[allow]]`` with their reasons; ``--only structure`` then
passes 7 of 7. DRC, LVS, IR, routing, clocks, equivalence, gatesim
(24 of 24), bench, coverage and mutants pass. Scan shift: 5 chains,
``SCAN PASS``. Targets: 8 pass (SLVT 10.0%, utilization 48.5%).

Top clock tree
--------------

With the stock tree on the final views, the top's timing read with
global-route parasitics (a session of its own) was -267.6 ps of setup
and -266.3 ps of hold. Tracing the clock paths showed three causes:

- The tree builder put the five partition clock pins on one macro tree
  with the 42 clock gates, rooted at their common centre (141, 86 um).
  The gates sit in the top zone, so each gated branch went east to the
  root and back west, through twelve delay buffers and a 93 um wire
  buffer: gated registers at 850 to 950 ps at SS.
- The root of the register tree also stood mid-die (132, 99 um),
  pulled there by about 100 registers and four clock gates in the
  channels east of ``u_miss``. A branch from it to the top zone crossed
  ``u_miss``, which blocks M1 to M6, and global route took it round on
  M2 and M3 (107 and 81 um of guide): 280 ps for one hop at SS, where
  the tree step had 70 ps.
- Clock routing is already held to M4 to M7 by the platform, so a
  layer setting changed nothing (the global-route database came out
  byte-identical, and the setting was not kept).

``clock_tree.tcl`` now holds back the pins named in
``PARTITION_CLOCK_PINS`` and the registers and clock gates east of
``FAR_CLOCK_SINK_X`` (100 um), and ``partition_clock.tcl`` drives them
from a spine of BUFx16f buffers, 80 um apart, along the south channel.
Each partition pin has a tap; the far sinks form two groups, each with
a tap under the nearest channel, repeaters up that channel, a driver at
the group's centre, and a buffer behind each far clock gate. The trunk
is balanced with BUFx4 delay buffers: first each tap against the
latest, then the common offset against the top's register mean, where
a partition's registers stand its slow view's clock-tree path (mean of
``min_clock_tree_path`` and ``max_clock_tree_path``: 207.7 ps for the
bank, 272.4 ps for the miss partition) after its pin.

Trials, each read at global route in a session of its own:

====================================  ========  =======  =========================================
Tree                                  Setup     Hold     What the paths showed
====================================  ========  =======  =========================================
stock tree                            -267.6    -266.3   gated branches by way of the die's middle
partition trunk, far sinks on it      -322.5     -48.7   707 ps clock slew: a far group's tap wired
without repeaters                                        straight across a bank to the north channel
repeaters up a channel (a7989e7)      -285.1     -31.6   706 ps slew left behind the far clock gates,
                                                         which the tree builder never reached
buffers behind far gates, repair      +5.8       +10.0   met at global route, TNS 0
after global route (167e61d)
====================================  ========  =======  =========================================

Two balancing loops were thrown away on the way: one that matched the
taps against the latest pin of each pass crept later by one buffer a
pass (67 buffers in 32 passes), and one that mixed matching and offset
oscillated by about 26 ps. The kept loop fixes its reference in the
first pass and runs the two phases apart.

At 167e61d's tree step (SS, placement parasitics) the top's register
mean is 540.5 ps, and the partitions' and far groups' registers sit at
528.1 to 549.9 ps; 38 delay buffers, 2,773 hold buffers (4,251 in r2).
With global-route parasitics the partition pins are reached at 285.6
(``u_miss``) and 339.6 to 361.3 ps (banks), and 3,216 of the top's
3,322 core-clock registers are clocked between 500 and 600 ps; 17 stand
between 650 and 700 ps. Global route had no overflow. The repair after
global route (``TNS_END_PERCENT = 20``) inserted 17 buffers and 179
hold buffers and resized 96 cells, in 8 minutes.

Top results
-----------

Detailed route took 49 minutes at twelve threads and ended with 0
violations (10,775 after its first pass). The first finishing steps
gave a netlist whose nets were named like their driving instances (see
``runs/r3_rename_nets.tcl``); after the rename the finishing steps ran
again. ``signoff run signoff/ptc_top.toml --record`` at b491cb1::

    FAIL  electrical   slew/func/SS: 178 pins over; worst qst_full[58]$_DFF_P_/D 1.145 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.009503 ns, u_return.g_bank[2].hit$_DFF_P_/QN to
                       u_cbuf_l0_even.u_macro/wdata_in[17]; 10 of 8967 endpoints miss
                       hold/func/FF: -0.008176 ns, u_return.g_bank[0].entry[8]$_DFF_P_/QN to
                       u_return.g_bank[2].entry[11]$_DFF_P_/SI; 10 of 8966 endpoints miss
    FAIL  clocks       slew/func/TT: 135.37 ps (at most 60), qst_full[60]$_DFF_P_/CLK; 47 of 3317 pins over
    FAIL  lvs          gds/cells: 1 cells differ between the GDS and the database: ptc_miss is not
                       drawn as in its library
    FAIL  ir           drop/VDD: 2.6551 % (at most 2), 18.6 mV at u_miss (85.43, 100.256)
    FAIL  drc          gds/cells (as lvs); rule/M6.AUX.3: 12 of 'M6 may not bend' at (11.54, 104.72)
    FAIL  levels       the partitions' own runs say FAIL
    SIGNOFF FAIL ptc_top (not signed off): 22 passed; failed: ir, drc, lvs, slack, clocks, electrical, levels

Bench, coverage, mutants, gatesim (24 of 24), equivalence, RTL,
structure, crossings, parasitics, routing and the SDC checks pass.
Setup and hold are within 10 ps at every corner.

The GDS fault: the merged top GDS held three times the shapes of each
standard cell of ``ptc_miss`` (the same shapes from each level's GDS),
and one via cell, ``VIA_VIA56_4_2_66_58``, is drawn 1.088 um tall in
``ptc_miss`` and 1.016 um elsewhere, so the merge joined two vias of
one name. ``flow/common/unique_gds_cells.py`` now renames every
``VIA_`` cell of a partition's view GDS after the partition, and the
top's GDS was merged again (``do-gds``). ``signoff run --only lvs,drc``
on it::

    FAIL  lvs          7 of 8 items passed, 992 s
            fail pending/gds/cells: nothing fails under the pending row ptc_top:lvs:gds/cells: remove the row

so LVS passes, and the rows for ``gds/cells`` under ``lvs`` and under
``drc`` (the same comparison) were removed. Its DRC had not ended when the
run was stopped, and a whole sign-off run on that GDS did not run.

Flat timing (``make flat-slow``, ``make flat-fast``), every level's
final netlist with each copy's SPEF::

    slow  setup WNS   -34.2 ps  110 endpoints (the miss partition's and the banks' own paths)
    slow  hold WNS     -2.6 ps  1 endpoint
    slow  core_clk insertion 638.0 ps in top, skew 320.7 ps top to top
    fast  setup WNS   229.0 ps
    fast  hold WNS    -10.0 ps  51 endpoints, u_return.miss*_data into u_miss staging inputs
    fast  core_clk insertion 405.6 ps in u_bank3, skew 187.3 ps top to u_bank3

Core-clock registers at SS: top 317.2 to 638.0 ps, banks 555.9 to
612.6 ps, miss partition 546.7 to 600.5 ps; AXI clock 288.1 to 320.9 ps.
The earliest and latest top registers are both in the far groups.

Scan shift (``make scan-ptc_top``): 24 chains across the hierarchy,
``SCAN PASS``. Targets (``make targets-ptc_top``): 17 pass, with SLVT
10.3% of 18,192 cells, every gap 11.968 to 11.984 um and both channels
12.000 um.

Not run in r3: DRC and a whole sign-off run on the top's re-merged GDS, and any
repair of the bank's r2 misses.
