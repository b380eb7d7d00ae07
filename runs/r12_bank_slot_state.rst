r12: the bank's slot state off the key compare, and a second ECO pass
=====================================================================

After r11b the bank's setup miss stood on the paths from the dispatch
input registers through the INV compare into the slot state (-58.7 ps,
52 endpoints, ``in0_inv`` to ``slot_valid[22]``). Each path ran the
compare, the slot-0 INV's clears, the 32-input OR of ``key_present``,
``alloc_take`` and the free-slot priority before it reached
``slot_valid`` or ``slot_filling``.

RTL change
----------

Three changes in ``rtl/ptc_bank.v`` (83858a4):

- The victim's valid bit is cleared in the cycle after FILL_ALLOC, with
  its tag write (``victim_clear = tag_write``). A lookup in that cycle is
  kept off the victim (``op_hit`` masks it), so at the ports the victim
  is still taken at FILL_ALLOC. ``slot_valid`` now sees the compare
  through one gate and nothing of ``key_present``.
- The victim choice reads registers only. A slot that an INV in slot 0
  frees is free for a FILL_ALLOC from the next cycle, not for one in
  slot 1 of the same cycle. The interface notes now say that this order
  is free.
- A slot-1 op compares exactly, so a slot that it matches holds its key.
  The slot-0 INV clears that slot when the INV covers the key, and this
  key-to-key check (``inv0_covers_op``) runs beside the tag compare
  instead of after it.

The final drop takes the last two (84fdf6f). It already cleared the
victim's valid bit a cycle late.

Checks on the change:

- Bench 15 of 15, coverage 100% of lines and branches, mutants 28 of 30
  and 18 of 20 in control, the same survivors as r11
  (``signoff run --only lock,design,bench,coverage,mutants``).
- The seven bank proofs of ``make proofs`` pass. The unique-tag proof and
  the single-hit harness now allow a valid filling slot in the cycle
  after FILL_ALLOC. The fill-write valid proof now takes 6 min, against
  49 min in r11.
- Final drop's bank: bench 15 of 15, coverage 100%, mutants 29 of 30 with
  its quota-flag bench and 25 of 30 by the main bench alone, as before.

Bank run
--------

``make eco-ptc_bank`` from synthesis on ten threads: global route read
-1.4 ps after the flow's repair, on a fill-data port path. The slot
state had room there: ``slot_valid`` +144 ps, ``look_hit`` +37 ps,
``slot_filling`` +17 ps. Detailed route ended at 0 markers in 37 min.

The routed database read -46.2 ps on 40 endpoints, all but one of them
``slot_filling``. The path runs from ``in1_inv`` through the select of
the slot-1 compare mask into ``key_present`` and the ``alloc_take``
enable of ``slot_filling``::

    in1_inv$_SDFF_PN0_/QN          106.4   369.1
    _09050_/Y (INVx13, 32 loads)    24.2   393.3
    place3215/Y (BUFx3, 8 loads)   155.9   549.2
    _09226_/Y (NAND2x2, mask bit)   90.0   639.2
    ...
    slot_filling[14]/D                    1207.0   slack -46.2

The path is real: when slot 1 carries an INV in one cycle and a
FILL_ALLOC the next, ``in1_inv`` falls and the mask of every slot's
slot-1 compare opens to all ones in the cycle that the FILL_ALLOC
compares. The ECO stage's repair sized 19 cells on it.

ECO stage, first pass
---------------------

Sign-off on the first pass's database (timing and layout checks):

::

    fail hold/func/FF: -0.007363 ns (at least 0), beat_data[79]$_DFF_P_/QN to
    g_data[2].u_data.u_macro/wd_in[79]; 37 of 3832 endpoints miss
    fail setup/func/SS: -0.006003 ns (at least 0), dsp1_root[3] to
    in1_key[3]$_DFF_P_/D; 1 of 3832 endpoints miss

Setup is down to one port path, and signal and clock slew pass, so both
slew rows left the pending list. Hold at the macros' write data was
+9.4 ps before the stage. The stage moved one far register of
``clkbuf_leaf_17_clk_regs`` to a leaf copy driven from
``clkbuf_0_clk_regs``, the register tree's trunk, which also drives the
four macro clock buffers. The stage times an edited net by its pin
loads until it is routed again, so it did not see that the rerouted
trunk net (38.6 to 51.3 fF) moves the macro clocks 20 ps later at FF
(147.6 to 167.8 ps at ``g_data[2]``). Its hold repair found 2 endpoints
and the routed database has 37.

Second pass
-----------

The ECO stage was run again on the first pass's routed database, where
every net has extracted parasitics. Its hold repair found 82 endpoints
and inserted 79 hold buffers, and it split one net. No leaf was copied
again.

Sign-off on the second pass's database read setup +2.0 ps and hold
-5.1 ps at FF on one write data input (``beat_data[43]`` to
``wd_in[43]``), and every other timing and layout check passed. The
second pass had repaired hold to its 3 ps margin, but each pass removes
every signal wire and routes the whole block again, and the route moved
that path by 8 ps.

Two passes with a 10 ps hold margin (r12c)
-------------------------------------------

The ECO stage now runs twice in make (``ECO_PASSES_ptc_bank := 2``): the
first pass routes into ``base_eco1``, and the second repairs that routed
and extracted database into ``base_eco``. The bank's hold margin went
from 3 to 10 ps. ``make eco-ptc_bank`` on the same routed database took
1 h 14 min on ten threads, both detailed routes at 0 markers. The first
pass made the same five leaf copies and eight splits and 20 hold
buffers. The second pass read setup +1.8 ps and hold -6.6 ps on entry,
repaired hold on 268 endpoints to +10.1 ps, and resized 10 cells.

.. list-table::
   :header-rows: 1

   * - Check
     - r11b, routed
     - r12, routed
     - r12, first pass
     - r12, two passes, 3 ps
     - r12c, two passes, 10 ps
   * - setup at SS
     - -58.7 ps (52)
     - -46.2 ps (40)
     - -6.0 ps (1)
     - +2.0 ps
     - +5.1 ps
   * - hold at FF
     - +8.2 ps
     - +7.1 ps (flow's view)
     - -7.4 ps (37)
     - -5.1 ps (1)
     - +9.1 ps
   * - signal slew
     - 334 ps on 7 pins
     - not run
     - pass
     - pass
     - pass
   * - clock slew at TT
     - 94.2 ps on 8 pins
     - not run
     - pass
     - pass
     - pass

The first two ECO passes ran by hand (``eco.tcl`` with the bank's
settings, the second on the first's database) before make took the two
passes in.

The whole sign-off run on r12c (``signoff run signoff/ptc_bank.toml``)
ends SIGNOFF OPEN: 27 checks pass, bench, coverage, mutants (28 of 30,
18 of 20 in control), gatesim, DRC, LVS and IR among them, and only the
die area goal stays open. ``make scan-ptc_bank`` passes on its four
chains. The pending rows for the bank's setup, clock slew and signal
slew were removed.

Flat timing and the top
-----------------------

Flat timing of the r10 top (after its ECO stage) with the r12c bank and
the r5 miss partition:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11b bank, routed
     - r12c bank
   * - setup at SS
     - -58.7 ps (the bank's own)
     - -15.1 ps (the miss partition's own, as in its sign-off)
   * - hold at FF
     - +3.1 ps
     - +3.1 ps
   * - skew at SS / FF
     - 107.4 / 105.3 ps
     - 76.2 / 86.0 ps
   * - insertion at SS
     - 559.8 ps
     - 528.6 ps

The banks' latest register now stands at 526.8 ps at SS, so the top's
ECO floor of 452 ps holds. ``make scan-ptc_top`` passes on all 24
chains with the r12c bank netlist.

The top's views of the bank were written again from r12c, and the top's
GDS was merged again with the new bank GDS (``do-gds`` on the top's ECO
database). Sign-off of the top on them (slack, clocks, electrical,
macros, LVS, levels and the constraint checks) passes slack, clocks
and LVS, and fails two checks:

- ``macros``: the bank's LEF differs from the one the top's floorplan
  read (r8's). Only the obstructions differ: they end at 57.875 um
  instead of 57.971 um. Every pin is equal.
- ``electrical``: three top nets of the fill bus into the four banks
  reach 440 ps of slew (``place5068`` drives ``fil_data[179]``), since
  the bank's input model on that bit rose from 1.1 to 12.0 fF.

An ECO pass of the top on the new views was started by hand and
stopped at once, because its variant had no bank view folder. The top
is to be built again on the r12c views, which also gives it the new
abstract.

Final drop's bank
-----------------

With the two timing changes of 84fdf6f, the drop's bank routed on four
threads without an ECO stage (r12) read setup -25.2 ps on 8 endpoints
(``in1_inv`` to ``install_dropped``), through the INV flag's select of
the compare mask. The drop's mask register now holds the compare mask
itself (the port's mask for INV and REG, all ones otherwise, 9118904),
so the flag no longer reaches the comparators. Its bench, coverage and
mutants pass as before.

The stage stamps did not see that patch: they hashed only files inside
the checkout, and ``build`` links out of it, so the drop's patched
sources under ``build/eco`` were never hashed and the next run found
synthesis up to date. ``flow/common/stage_stamp.py`` now hashes them,
and the base's stamps are unchanged. The drop's bank then ran again from
synthesis (r12d):

.. list-table::
   :header-rows: 1

   * - Check
     - r8 (r6 database)
     - r12
     - r12d
   * - setup at SS
     - -32.6 ps (40)
     - -25.2 ps (8)
     - -34.6 ps (79)
   * - hold at FF
     - -2.4 ps
     - +5.9 ps
     - +5.7 ps
   * - clock slew at TT
     - 105.0 ps on 42 pins
     - 80.7 ps on 5 pins
     - 82.9 ps on 11 pins
   * - port skew
     - 51.3 ps
     - pass
     - pass

The worst paths of r12d run from ``own_quota`` through the class-at-quota
compare into the tag gate enables, which sample early. Registering the
compare's result at FILL_ALLOC would put it behind the class recount,
whose ``own_count`` register already reads -7.8 ps, so that is not the
fix. Flat timing of the drop's r10 top with r12d reads setup -34.6 ps
(the bank's own), hold +3.1 ps at FF and skew 154.6 ps at SS.

What was not run
----------------

- The top was not built again, and its ECO stage did not run on the new
  bank views.
- The miss partition did not change and was not run. Its stamps are out
  of date since d78aba9 (``common.mk``), so ``make`` would rebuild it.
- The final drop's bank ECO stage, DRC, IR and gatesim on r12d, and the
  drop's miss partition and top.
- ``make proofs`` ran only the seven bank proofs (twice); the four
  miss-partition proofs did not change.
