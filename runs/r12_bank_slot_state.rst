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
``slot_filling`` +17 ps. Detailed route ended at 0 markers in 33 min.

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
