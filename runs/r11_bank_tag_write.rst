r11: the bank's tag write a cycle after FILL_ALLOC
==================================================

The bank's sign-off setup miss stood at the tag clock-gate enables since
r2 (-45.6 ps after the r8 ECO stage). The gates hang on the macros'
early branch and sample their enable about 90 ps before the register
leaves launch it, and the enable came late from the victim choice
(``in0_inv`` to the INV compare, the late free term, the first-free
priority and ``alloc_take``). A clock-side trial in r10 could not close
it without moving the tag registers later.

RTL change
----------

The victim is still chosen, and its valid bit cleared, at FILL_ALLOC.
Its tag and class are now written in the next cycle from two new
registers, ``install_key`` and ``install_class``, which load at every
FILL_ALLOC through a clock gate of their own. The tag gate enable is
``tag_load & slot_filling``, both flops. Nothing reads a filling slot's
tag for a hit, and an INV is matched against ``install_key`` instead of
the filling slot's tag (``inv0_covers_install``,
``inv1_covers_install``), so the bank's behaviour at its ports is
unchanged. The final drop already wrote its tags this way, so its RTL is
byte for byte the same as before, and only its patch was written again
against the new base.

Checks on the change (commit b4158df and the bench step after it):

- The bank's bench passes (15 of 15), coverage 100% of lines and
  branches.
- Mutants: the first run read 27 of 30, with a new survivor that inverts
  the compare of ``inv0_covers_install``. No bench step required a hit
  after an INV that did not cover an install in progress. A new step in
  the invalidate test sweeps an INV of another key across an install in
  both dispatch slots and then requires the block to hit. Applied by
  hand, the inverted compare of either slot fails that step (four
  rounds of five each), and the bank then reads 28 of 30 (93.3%), with
  18 of 20 in control.
- A new survivor that the ports cannot show: the tag gate of one slot
  clocked from the inverted beat-gate clock. The tag is then written
  half a cycle early, in the cycle after FILL_ALLOC, from
  ``install_key``, which is already stable, and no lookup reads a
  filling slot.
- ``make proofs``: the unique-tag proof now counts a filling slot's tag
  as ``install_key`` in the cycle after FILL_ALLOC and also proves that a
  filling slot is never valid, which the single-hit harness assumes. The
  fill-write valid proof's induction took 49 min (2,959 s) with the new
  registers, against about 5 min before, so the proofs' time limit went
  from 900 s to 3,600 s. ``run_proof`` handed sby relative paths to the
  mutated copies, which failed outside the proof folder; it now makes
  the output folder absolute.

Bank run
--------

``make eco-ptc_bank`` from synthesis on ten threads took 1 h 55 min:
detailed route 0 markers in 47 min, the ECO stage's route 0 markers.
The tag gate enables now have 452 ps of slack and the install gate 322 ps.

Global route read -13.7 ps (``slot_valid[13]``), against -21.0 ps at the
tag gates in r4. The routed database read -48.6 ps, and after the ECO
stage sign-off read -79.6 ps:

::

    fail setup/func/SS: -0.079566 ns (at least 0), in0_inv$_SDFF_PN0_/QN to
    slot_valid[13]$_SDFF_PN0_/D; 73 of 3832 endpoints miss, by 2.407 ns in all

The paths run from the dispatch input registers through the INV compare
into the slot state (``slot_valid``, ``slot_filling``, ``look_hit``).
Two things make them long:

- ``in0_inv`` selects the compare mask of all 32 slots. Its buffer tree
  takes 200 to 260 ps before the first mask gate (``place3373``, a
  BUFx16f with 40 loads, read 121 ps before the ECO and 158 ps after
  its net was routed again).
- The input registers are clocked at 291 ps at SS, the mean of the port
  registers, while the slot state sits on two leaves at 238 and 244 ps
  (``clknet_leaf_12_clk_regs``, ``clknet_leaf_11_clk_regs``), so the
  paths lose 50 to 85 ps to skew.

From the key and mask registers alone the same endpoints read -31.2 and
-45.0 ps on the routed database, so a registered compare mask would not
close them, and it would put a 32-load select on the port paths, whose
setup slack is -21 to +14 ps.

Clock slew on one leaf copy
---------------------------

Sign-off's clock check failed on two pins (98.9 ps at TT against 60 ps,
``in0_mask[29]``). The ECO stage gives registers more than
``ECO_CLOCK_REACH`` from their leaf a copy of the leaf at their centre,
and the two far registers of ``clkbuf_leaf_18_clk_regs`` stood on
opposite sides of it, so ``eco_leaf_2`` was placed at (26.1, 62.1) um,
60 um from ``in0_mask[29]`` at (23.3, 121.8) um. A copy now takes only
registers within half the reach of the first one it took, and the
ECO session on the same database gave those two registers a copy each
(``eco_leaf_2`` and ``eco_leaf_3``). That session was not routed to the
end (see below), so the fix has not yet been judged by sign-off.

Two ECO trials with the early-cell step
---------------------------------------

The slot state's leaves stood before the input registers, so we tried
the early-cell step of the top's ECO on the bank (floor 252 ps, 30 ps of
setup room and 10 ps of hold room). It put two delay buffers each ahead
of ``clkbuf_leaf_0``, ``clkbuf_leaf_1``, ``clkbuf_leaf_12`` and the leaf
copies, and kept ``clkbuf_leaf_11`` (16.6 ps of setup room), which
carries ``look_hit`` and ``slot_valid[4]``. Global-route estimates of
the two trials disagreed by 49 ps with only the leaf-copy change between
them (+9.6 and -39.0 ps), and both detailed routes stalled in
stubborn-tile rounds (2 markers after 67 min, 8 markers after 45 min),
against 40 min to 0 markers without the delay buffers. Both were
stopped. The delay buffers stand on top of the leaf buffers that they
drive, in the densest part of the logic column.

The bank's pins moved
---------------------

The abstract written from the r11 database for the top differed from
r8's at the pins. The bank's ``pins.tcl`` only sets pin regions, and the
pin placer placed 457 of the 468 pins up to 1.6 um away from the r4
placement, on which the top (r10) and the final drop's bank (r6) were
built. The final drop copies its pins from the base's placed database,
so a clean build stays consistent, but the top's routes and the drop's
frozen pins would no longer meet this bank. We wrote the r4 placement's
pin boxes to ``flow/ptc_bank/frozen_pins.txt`` with
``scripts/frozen_pins.tcl``, and ``flow/common/base_pins.tcl`` now places
the base bank's pins from that file. A placement step with it gave 0
differences from the r4 pins, the same step for the miss partition
from its base database gave 0 differences in 1,050 pins, and a file cut
to 100 lines stopped the step (369 pins not placed).

Neither r11 database is handed off, since both keep the moved pins. The
bank is being built again from synthesis with the frozen pins.

Final drop's views
------------------

``make views-quota`` wrote every view of the final drop from its final
databases (bank r6, miss partition r8, top r10) in 5 min: GDS, LEF,
netlist, SPEF, Liberty at SS, TT and FF, and the SDC of each mode. The
base's views were not written, since its bank changed.

What was not run
----------------

- Sign-off of the top on the r11 bank views: the pins moved, so the
  top's routes do not meet them.
- The final drop's levels: their RTL did not change.
Rebuild on the frozen pins (r11b)
---------------------------------

``make finish-ptc_bank`` from synthesis with the frozen pins took 45 min
on ten threads (detailed route 0 markers in 30 min). All 468 pins equal
the r4 placement's. Global route read -35.7 ps after the flow's repair
(``in0_key[25]`` at its input register). Sign-off's timing and layout
checks on the routed database, before the ECO stage:

.. list-table::
   :header-rows: 1

   * - Check
     - r11, ECO stage (pins moved)
     - r11b, routed, no ECO stage yet
   * - setup at SS
     - -79.6 ps (73 endpoints)
     - -58.7 ps (52 endpoints), ``in0_inv`` to ``slot_valid[22]``
   * - hold at FF
     - +3.7 ps
     - +8.2 ps
   * - signal slew
     - pass
     - 334 ps on 7 pins
   * - clock slew at TT
     - 98.9 ps on 2 pins
     - 94.2 ps on 8 pins (``in0_key[25]``, the far port registers)
   * - LVS, equivalence, routing, macros
     - pass
     - pass

The slew misses are the kind that the ECO stage mends (r8 closed both on
the r4 database). The ECO stage on r11b was not run in this session.

Flat timing of the r10 top with the r11b bank (its pins are the ones
the top was routed on) read setup -58.7 ps at SS, only the bank's own
paths, and hold +19.1 ps at SS and +3.1 ps at FF. Skew rose to 107.4 ps
at SS and 105.3 ps at FF, because the r11b bank's latest register
stands at 559.8 ps (``u_bank3``), 19 ps later than r8's, while the top's
ECO floor of 452 ps was set against r8's bank. The top's ECO stage must
run again on the new bank.

``make eco-ptc_bank`` on r11b was started at the end of the session and
stopped in its detailed route (836 markers in the second round), so
that nothing was left running. Its ECO session split the far registers
of ``clkbuf_leaf_18_clk_regs`` over three leaf copies (3, 3 and 1
registers) and split ten signal nets, with 19 cells resized.
