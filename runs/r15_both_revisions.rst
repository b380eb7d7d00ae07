r15: both revisions built again through the project's make
==========================================================

Run r14 changed the top's dispatch rule, its transition limit and the
ECO and clock scripts, but built the top only by hand. In r15 every
level of both revisions that those changes touch was built again on
this machine through ``make``, with the stage stamps, and judged by
``signoff run``, flat timing, and the scan and target checks of the
partitions. A new bench step catches the two arbiter mutants that r14 left
standing.

Every layout of r15 was built from 648c757. The sign-off runs ran from
8e9158d, which adds the bench step below, and from later commits, which
change only the pending list and documents.

Thread counts and stamps
------------------------

The first attempt at the base bank's ECO stage ran with
``FLOW_THREADS_ptc_bank=5`` on the command line, against the four
threads that the bank had been built with::

  stage_stamp: ptc_bank synth: rerun, inputs changed: was orfs NUM_CORES=4; now orfs NUM_CORES=5

``NUM_CORES`` is part of every stage stamp, so a thread count other than
the build's reruns the whole level. The run was stopped after synthesis.
Synthesis and the floorplan were run again at four threads, and the
floorplan's stamp came out equal to the one that the placement stamp
names, so nothing later ran again. The flow now pins the counts that
this build was made at (bank 4, miss partition 8, top 8) and gives the
bank's and top's ECO stages a count of their own (8), which is not in
the stamps (648c757).

Arbiter mutants
---------------

The two arbiter survivors of r14 cut the order update: the barrier bit
at position 0 when lane 1 alone leaves (mutant check number 29), and
bit 4 of the lane order when both lanes leave and lane 1's head is the
older (number 96; r14's record had taken it for the barrier order). The
new step "hold edges timed by R" (8e9158d) holds back R data to set the
rise and fall of the miss partition's hold from the ports, measures
both in a first run, and then times an INV of lane 0 against the
retries. On the mutant check's own netlists::

  BENCH FAIL nexthop bab6 is no entry of the block since its last invalidate (expected 49c8) (lane 1, lookup accepted at cycle 92890, ...)
  BENCH FAIL nexthop e6a9 is no entry of the block since its last invalidate (expected 312a) (lane 1, lookup accepted at cycle 94902, ...)

The unmutated netlist and the RTL pass, and the workload run grows by
about 2,300 cycles. The final drop's bench patch applies unchanged.

Base bank
---------

``make eco-ptc_bank`` ran both passes on the bank's r14 database (four
threads for the stages, eight for the ECO). On the routed database the
ECO script's own timing read setup -46.2 ps on the INV compare, as in
r12, and after the first pass +1.8 ps and hold -6.6 ps. The whole
sign-off run on the ECO database (``--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r12c
     - r15
   * - setup WNS at SS
     - +5.1 ps
     - +5.1 ps
   * - hold WNS at FF
     - +9.1 ps
     - +9.1 ps
   * - detailed route markers
     - 0
     - 0
   * - verdict
     - SIGNOFF OPEN, goals
     - SIGNOFF OPEN, goals (27 checks pass)

Final drop's bank
-----------------

Built from synthesis at four threads on the base's pins. Global route
read setup +5.0 ps after repair, as in r13. Detailed route again
stretched the net of the compare mask's select::

  fail setup/func/SS: -0.032718 ns (at least 0), in0_masked$_DFF_P_/QN to _19645_/D; 22 of 4652 endpoints miss
  fail slew/func/SS: 2 pins over; worst place3590/A 0.3252 ns (at most 0.32), place3588/A 0.3248 ns (at most 0.32)

The BUFx2 ``place3552`` on that path takes 141 ps. The drop hands off the
bank's own database, without an ECO stage (one pass in r13 made setup
worse). Every other check passes, frozen, DRC, LVS, IR, gatesim and
mutants among them, and both misses stand in ``signoff/pending``.

Base top
--------

``make BLOCK_VIEW_STAGE=6_final eco-ptc_top`` built the top from
synthesis on the bank's ECO views and the r14 miss partition's final
views (eight threads). Global route read setup +8.6 ps and hold +15.0
ps after repair, and detailed route ended with 0 markers. The first ECO
pass then inserted 28 clock delay buffers and split the long nets, but
its detailed route was killed by the kernel's out-of-memory handler::

  Out of memory: Killed process 12144 (openroad.bin) total-vm:15347040kB, anon-rss:14776972kB

Two detailed routes of the top (about 14 GB each), the drop's miss
partition's sign-off run and a CI trial were running at once. The ECO
stage was not started again, since its two passes would not have
finished in the session. The routed database before the ECO stage was
judged instead, with the sign-off configuration's database pointed at
it (``--only slack,electrical,clocks``) and with flat timing given its
netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 judging run (by hand)
     - r15 (make, no ECO stage)
   * - setup WNS, func, SS / TT / FF
     - +8.8 / +221.2 / +298.2 ps
     - +15.6 / +204.6 / +285.0 ps
   * - hold WNS, func, FF / TT / SS
     - +9.2 / +16.4 / +24.7 ps
     - +9.4 / +14.6 / +25.6 ps
   * - slew over 320 ps
     - ``qst_full[33]`` 366.9 ps, ``scan_out[3]`` 357.1 ps
     - ``place6434/A`` 379.5 ps, a repeater on ``dsp1_op[2]``
   * - clock slew over 60 ps
     - not run
     - 81.0 ps at TT at ``u_retry0.read_pointer[2]``
   * - flat setup at SS
     - -46.2 ps (the bank before its ECO stage)
     - -26.1 ps (the miss partition's own path)
   * - flat hold, SS / FF
     - +24.6 ps / not run
     - +24.6 / +1.8 ps
   * - flat skew, SS / FF
     - 100.6 ps / not run
     - 87.1 / 78.7 ps
   * - worst partition input pin, SS
     - 349.5 ps (``u_bank1/fil_data[46]``)
     - 298.7 ps (``u_miss/axi_rdata[192]``), none over 320 ps

::

  fail slew/func/SS: 1 pins over; worst place6434/A 0.3795 ns (at most 0.32)
  slow  core_clk skew                 87.1 ps  top to u_miss, limit 100 ps  PASS
  fast  core_clk skew                 78.7 ps  top to u_bank3, limit 100 ps  PASS

The flat skew now passes before the top's ECO stage, and the flat
setup miss is the miss partition's own, as in its sign-off.

Final drop's miss partition and top
-----------------------------------

The drop's miss partition was built from synthesis on the base's pins
(eight threads). Global route read setup +5.1 ps and hold +10.0 ps after
repair, and detailed route ended with 0 markers after 2 h 49 min beside
the other runs.
Its pin boxes now equal the base's, so sign-off's frozen check passes on
the pins and the pending row of r8 was removed.
Its sign-off run (``--record``) passes hold, which missed by 17.9 ps in
r8, and signal slew, and fails the same two setup groups as the base::

  fail setup/func/SS: -0.018983 ns (at least 0), u_ring.slot_complete[3]$_SDFF_PN0_/QN to u_answer.pointer[1]$_DFFE_PP_/D; 15 of 14222 endpoints miss
  fail output_setup/func/SS: -0.022814 ns (at least 0), u_install.fil_data[73]$_DFF_P_/QN to fil_data[73]; 45 of 378 endpoints miss

It also misses the port skew of its AXI read data registers, which the
base passes, and clock slew at one pin::

  fail port_skew/func/SS/axi_clk: 0.078967 ns (at most 0.06665), u_fetch.beat_data[79]$_DFF_P_/CLK at 0.3369, mean 0.2579; 64 of 318 port registers over
  fail slew/func/TT: 65.815 ps (at most 60), u_table.m2_admit$_DFF_P_/CLK; 1 of 6690 pins over

The late ``u_fetch.beat_data`` registers were not traced in the
session. ``make scan-ptc_miss_quota`` passes (five chains, 3,426 shifts
each).

``partition_clock.tcl`` now places the top's clock taps from the views
of the revision being built. To measure that within the session, the
drop's top was built from synthesis on the drop's bank's final views and
the miss partition's global-route views while the miss partition was
in detailed route, and then finished on the final views
(``make FLOW_VARIANT=quota top-final-views``). This is a judging build,
since the top's database keeps the partition masters of its floorplan.
Global route read setup +9.0 ps and hold +15.0 ps, and detailed route
ended with 0 markers.

.. list-table::
   :header-rows: 1

   * - Figure, final drop
     - r10 (taps from the base's views)
     - r15 (taps from the drop's views)
   * - flat core_clk skew, SS / FF
     - 154.6 / 130.1 ps (r12d bank)
     - 138.8 / 119.4 ps
   * - flat axi_clk skew, SS / FF
     - not recorded
     - 124.3 / 108.1 ps, inside ``u_miss``
   * - flat setup, SS
     - -34.6 ps (the bank's own)
     - -29.6 ps (the bank's own)
   * - flat hold, SS / FF
     - +3.1 ps at FF
     - -11.8 / -7.4 ps, ``u_miss`` outputs into the top
   * - top sign-off, setup / hold
     - +59.2 / +11.5 ps
     - +14.2 / -0.8 ps (``u_miss/mst_ready`` into ``miss_ready``)
   * - top slew over 320 ps
     - not limited
     - ``scan_out[4]`` 385.3 ps, ``scan_out[3]`` 379.0 ps

::

  slow  core_clk skew                138.8 ps  u_miss to u_bank3, limit 100 ps  FAIL
  fast  core_clk skew                119.4 ps  top to u_bank3, limit 100 ps  FAIL
  fail hold/func/FF: -0.000841 ns (at least 0), u_miss/mst_ready to miss_ready$_SDFF_PN0_/D; 2 of 11382 endpoints miss

Reading the drop's views took 16 ps off the core clock's skew at SS, but
the drop's latest bank registers (``u_bank3/slot_valid[25]`` at 568.7
ps) stand 197 ps after the miss partition's earliest macro clock (372.1
ps). In the base the top's ECO stage delays the top's early clock
cells, and the drop has no ECO stage. The hold misses at the top's
inputs from ``u_miss`` follow from the judging build: the top's hold
repair saw the miss partition's global-route view. The AXI clock's
skew inside the drop's miss partition (the ``u_fetch`` beat registers
against its Gray pointer) is 124.3 ps against 35.5 ps in the base, and
was not traced in the session.

Own checks of the partitions
----------------------------

``make targets-LEVEL`` on the r15 final databases passes every case
(8 pass, 1 not applicable) for the base bank and both of the drop's
partitions:

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - SLVT share
   * - base bank (ECO database)
     - 44.2%
     - 7.9%
   * - final drop's bank
     - 54.6%
     - 5.4%
   * - final drop's miss partition
     - 49.3% (against the 53% goal)
     - 7.8%

``make scan-ptc_bank`` and ``scan-ptc_bank_quota`` pass: four chains,
1,066 shifts each, 0 mismatches.

Not run
-------

- The base top's ECO stage (stopped by the memory limit) and so the
  whole sign-off run, scan shift and target checks on the base top's
  handed-off database.
- A build of the drop's top on the drop's miss partition's final views
  from synthesis, its whole sign-off run, and its scan shift.
- ``make signoff`` as one run, and ``make views``.
- The base miss partition was not built again; its r14 figures stand.
