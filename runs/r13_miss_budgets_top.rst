r13: the miss partition's input budget and queue head, the top on the r12c bank, the drop's tag write
=====================================================================================================

Three things ran side by side in r13. The miss partition was built
again from synthesis with three fixes, the top was built again from
synthesis on the r12c bank's views and run through its ECO stage, and
the final drop's bank was built again with its class-at-quota compare
taken off the tag gate enables.

Miss partition
--------------

The r5 sign-off failed on three classes:

- setup -15.1 ps (an estimate, from the register file's typical-only
  view): ``u_ring.queue_read`` through the 32-way select of the AR
  queue's head entry and the entry's head-waiter select into the waiter
  file's read address
- output setup -25.0 ps on ``fil_data``: the register stood by the fill
  buffer macros, and the wire to its output buffer (20.8 fF) and that
  buffer took 82 ps
- hold -12.7 ps at FF, -12.5 ps at TT and -11.3 ps at SS on 173
  staging and dispatch inputs, whose setup room under the 820 ps input
  budget was only 10 to 35 ps, too little for a delay cell

The fixes (85a1516):

- The AR queue's head entry has a register of its own
  (``rtl/ptc_miss_ring.v``), loaded from the entry behind the read
  pointer on a pop and from the allocation when the queue is empty. An
  assertion holds it equal to the select it replaces whenever the queue
  holds an entry. Bench 16 of 16, coverage and mutants pass as before.
- The inputs from the top zone (``dsp*``, ``mrq*``, ``mrs_ready``,
  ``frq_grant``) take 400 ps instead of 820 ps. Their launch registers
  stand across the 12 um gap in the top zone, and flat timing at SS of
  the r10 top with the r12c bank put their latest arrival at 203 ps
  after the partition's register mean. ``doc/constraints.rst`` derives
  the figure.
- After resizing, ``flow/ptc_miss/place_resized.tcl`` pulls each fill bus
  register and the buffers behind it to within 15 um of its pin. Their
  inputs from the macros had over 600 ps to spare. 125 of the 256 moved.

At global route, against r5 (with the pins that the placer moved, see
below):

.. list-table::
   :header-rows: 1

   * - Check
     - r5
     - r13
   * - setup WNS after the repair
     - -32.0 ps (``fil_data[141]``)
     - +0.3 ps
   * - hold WNS after the repair
     - -17.4 ps (``u_staging.in0_miss[52]``)
     - +10.0 ps
   * - hold buffers at the clock tree stage
     - 3,961
     - 4,995
   * - overflow
     - 0
     - 0

Detailed route stood at 18 markers after its eighth iteration, 3 h 55 min
in on eight threads beside two other routes, most of them M5 spacing
between the clock and reset pins on the south edge. Then we found that
the pin placer had moved 927 of the partition's 1,052 pins from r5's
positions, on which the top and the final drop were built, because the
base's miss partition, unlike the bank, placed its pins afresh. The run
was stopped, since its database could not go under the top. The base
now places every miss partition pin from r5's boxes
(``flow/ptc_miss/frozen_pins.txt``, 6b887af), and the partition must be
built again. Its pending rows keep r5's figures.

Top
---

The top was built again from synthesis on the r12c bank's views and the
r5 miss partition's in 74 min on twelve threads, and routed with no
marker. Its ECO stage then ran one pass. Sign-off of that database:

- setup, clocks, electrical, LVS, constraints and crossings pass. The
  three fill-bus nets at 440 ps of slew are gone, since the placement
  repair saw the bank's new input model.
- hold -3.6 ps at FF on 23 scan hops into the completion buffer's
  staging (``u_completion0.fetch_data[10]`` to
  ``u_completion0.result_word[6]`` SI). The ECO repaired them to 5 ps
  and the route took that back, as in the bank in r12.

So the top's ECO stage now runs twice, as the bank's does (b22a5ad). The
second pass stopped at once on a name in use: a clock delay buffer of
the first pass had the name that the second pass gave its own, and
``dbInst_create`` returned nothing. ``flow/common/eco.tcl`` now numbers a
pass's new cells after those already there (0e85db8). The bank's passes
never made two cells of one name, so its results do not change.

The second pass added 75 hold buffers and three clock delay buffers and
split nine long nets. Its whole sign-off run passes every check that
it ran but the levels check and the die area goal: setup +22.7 ps at
SS, hold +3.0 ps at FF, clocks, electrical, macros (the r12c bank's
abstract now matches), LVS, IR (1.86% on VDD, 1.73% on VSS), gatesim,
bench and coverage. The pending rows of the top's slew and bank abstract
are removed. ``make scan-ptc_top`` passes on all 24 chains with the
r12c bank's and the r5 miss partition's netlists.

Flat timing with the r12c bank and the r5 miss partition:

.. list-table::
   :header-rows: 1

   * - Check
     - one pass, SS
     - one pass, FF
     - two passes, SS
     - two passes, FF
   * - setup WNS
     - -120.4 ps
     - +201.3 ps
     - -123.0 ps
     - +199.4 ps
   * - hold WNS
     - +2.0 ps
     - -3.6 ps
     - +11.5 ps
     - +3.0 ps
   * - core clock skew
     - 77.9 ps
     - 79.2 ps
     - 78.0 ps
     - 79.7 ps
   * - core clock insertion
     - 524.7 ps
     - 347.3 ps
     - 524.7 ps
     - 347.5 ps

The setup miss at SS is ``scan_in[17]`` into a chain of ``u_bank3`` in
functional mode (the other 12 endpoints are the r5 miss partition's own
paths, -15.1 ps as in its sign-off). The
top drives it through 300 um of unbuffered wire (51 fF on a BUFx6f),
and the bank's first cell behind the pin, a hold buffer, takes 575 ps
at the slew that arrives. The top's own timing does not see it, because
the bank's view gives the pin a fixed setup time that ignores the input
slew, and the views carry no slew limit. 1,871 partition input pins
read more than 150 ps of slew at the top, up to 1.6 ns on ``scan_en``
and 970 ps on dispatch bits at ``u_bank3``.

Final drop's bank
-----------------

r12d missed setup by 34.6 ps at the tag gate enables and by 22.7 ps at
the LRU nodes, both behind the class-at-quota compare, and global route
of the first r13 attempt read -33.4 ps on the compare mask registers,
whose select from the port opcode did not fit the 150 ps capture budget.
Three changes (3daa89c):

- The tag is written one cycle later again, from ``slot_filling``, by a
  new ``tag_store`` register. The victim is invalid by then.
- The LRU takes a lookup's match even on the victim in the cycle after
  FILL_ALLOC. The install's commit touches that slot again before the
  next FILL_ALLOC reads the tree, so the result is the same.
- The compare mask register holds the port's mask again, and a register
  of its own (``in0_masked``) selects it, apart from the INV flag that
  the control reads.

Bench 15 of 15, coverage 100%, mutants 28 of 30 and 18 of 20. The tag
gate's inverted clock, which the bench caught before, now survives. It
is listed with the reason we expect it to be equivalent, not proved.

Routed on four threads without an ECO stage, sign-off passes every
check but setup and the die area goal: hold +7.4 ps, clock slew, port
skew, electrical, frozen pins and outline, DRC, LVS, IR and gatesim. The
clock slew row of r12d is gone. Setup reads -47.2 ps on 26 endpoints,
from ``in0_masked`` through the mask select into the slot register: a
BUFx2 on the select net took 159 ps once detailed route had stretched
its wire, which global route read at +5.0 ps. This is the base's case
before its ECO stage, so the drop's bank now runs the same two ECO
passes.

One pass of that ECO stage, run by hand on six threads, made it worse:
setup -63.4 ps (``in0_masked`` to ``install_dropped``, 30 endpoints) and
419 ps of slew at the select net's far buffer, which the pass had split
halfway to its loads without bringing that buffer nearer. The second
pass was stopped in detailed route at the end of the session, so the
drop still hands off its own database (``ECO_LEVELS_quota`` stays
empty). The select fans out to the care gates of all 32 mask bits, and
each care bit to a comparator in every slot along the 175 um column, so
a fix at the cause is in the compare's structure or in placing the care
gates by region, not in the ECO.

What was not run
----------------

- The miss partition was not finished, signed off or put under the top.
  Its figures in ``signoff/pending`` are still r5's.
- The top's flat setup miss on ``scan_in[17]`` was not fixed. The top's
  flow does not limit the slew at partition input pins. A limit there,
  or a maximum wire length, in the top's placement repair is the next
  change, and the top must then be built again on the miss partition's
  new views in any case.
- The top's whole sign-off run at 0e85db8 had not finished DRC, mutants
  and the levels check when this record was written; the figures above
  are from the checks that had ended.
- The final drop's miss partition and top were not run again.
