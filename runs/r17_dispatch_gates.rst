r17: dispatch data gates, partition output buffers and flat timing by mode
=========================================================================

Run r17 builds both revisions' tops again from synthesis after three
changes that the r16 layouts asked for. The partitions were not built
again, so the tops sit on the r15 bank databases and the r14 and r15
miss partition databases, as in r16.

Dispatch paths
--------------

In r16 the drop's top missed setup by 7.7 ps at
``u_arbiter.u_slot1_gate.u_icg/ENA``, and both tops read about -23 ps
there at global route. The grant decides which beat takes a slot, and it
reached the enables of the slots' data clock gates, which sample it a
clock-tree delay before the data flops do. The other near misses ended
on the slot data flops themselves, behind ``read_pointer[1]`` of a lane
queue, whose 105-bit head multiplexer the placement repair had buffered
as a chain::

  56   50.4   93.2   64.1   0.6870 v place8896/Y (BUFx5_ASAP7_75t_SL)
  52   45.6  102.2   89.0   0.7759 v place8895/Y (BUFx5_ASAP7_75t_L)
  54   45.5  102.3  123.9   0.8998 v place8894/Y (BUFx5_ASAP7_75t_L)
  53   43.8  102.6  112.1   1.0119 v place8893/Y (BUFx5_ASAP7_75t_L)

Two RTL changes follow (8300b9a):

- The slots' data gates open whenever a candidate or a fill op waits
  (``first_valid | fill_valid`` and ``second_valid | fill_valid``), so
  the grant only selects the data. The banks read slot data only beside
  the slot's valid bit, and the return delay line only beside its
  control bits, so data loaded in a cycle where no beat goes is never
  used.
- The lane queue keeps a one-hot copy of its read pointer and selects
  the head entry with it. An assertion holds the copy equal to the
  pointer in every cycle.

Every bench test passed at its seed on the new RTL, and the top's
function run (``signoff run --only lock,design,bench,coverage,mutants``)
passed in both revisions with the r16 figures: hits at 8 cycles, 8
under the other lane's misses, 9 beside configuration beats, 2,000
results per 1,000 cycles. One new line was not covered in the base: the
head's step over three entries at once, after two configuration beats
have both passed the same waiting head. The bench's fresh-miss stimulus
now follows one configuration unit in four at once by a second. With
it the line is covered (lines 99.8%, branches 99.1%), the mutant
``order_pop_both`` cut that survived r16 is killed (control mutants
95%), and the hits beside configuration beats leave at 8 cycles at seeds
12, 13 and 14 (``build/so_r17_top_func2``).

Partition outputs
-----------------

Flat timing of the r16 base top read 359.1 ps at a bank's first cell on
``fil_data[131]``, and, with the new output column, 403.1 ps at the top
buffer at the far end of the same net, where the top's own timing read
181.7 ps and 218.1 ps. Both read the same wire parasitics (35.7 fF,
and 2.9 kOhm summed over 22 segments). The difference lies in the
driver: the miss partition's timing view drives its output pin as a
table into the net's total capacitance, while flat timing sees the
partition's BUFx4f driving the resistive top wire. The top's repair
therefore saw no reason to buffer the net.

Before the placement repair, the top now puts a BUFx4f beside every
partition output pin whose net spans more than 40 um
(``flow/ptc_top/partition_outputs.tcl``): 380 nets in the base, 383 in
the drop. The views then drive short stubs, and library cells drive the
long wires.

Flat timing by mode
-------------------

``scripts/flat_timing`` read only the functional SDC, where SI paths
keep their checks so that the flow repairs their hold. In the drop's r16
top its worst hold, -22.7 ps, was ``scan_in[2]`` into the AXI chain's
first register, which only shift mode uses. The script now takes
``-mode func|shift``. In each mode it checks that every scan flop's SE
pin reads the mode's value (0 or 1) and leaves the input that the scan
mux does not pass untimed (SI in ``func``, D in ``shift``). In shift
mode it then frees ``scan_en``, since OpenSTA passes no rising edge
through a clock gate whose test enable is held at 1. With the case
analysis on ``scan_en`` removed, both checks fail (17,615 SE pins read
X). Partition output pins also get a slew verdict now, at the cells that
they drive outside their partition.

Base top
--------

``make BLOCK_VIEW_STAGE=6_final finish-ptc_top eco-ptc_top`` built the
base top from synthesis at eight threads. The repair at global route
ended with no endpoint under its 5 ps margin, where r16 stood at
-23.4 ps on the slot clock gate enables. Detailed route took 43 minutes
with no marker. The ECO stage's own timing on the extracted database
then read setup -7.3 ps and hold +8.0 ps. Its first pass repaired setup
to +5.3 ps, and the second pass's route took one endpoint back below
zero. In sign-off's slack, clock, electrical, routing and corner checks
on the final database (``build/so_r17_top``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r16, after both passes
     - r17, after both passes
   * - setup at SS
     - +5.3 ps
     - -6.9 ps (1 endpoint, ``u_arbiter.slot1_data[2]``)
   * - hold at FF
     - +4.4 ps
     - -0.02 ps (1 scan hop in ``u_retry0``)
   * - slew
     - met
     - 381.2 ps at ``scan_out[5]`` (3 ports)
   * - clocks
     - met
     - met
   * - flat hold at SS and FF, functional
     - +21.6 ps at SS without the SI hops (+11.3 ps and +1.8 ps with them)
     - +20.1 ps and +4.2 ps
   * - flat hold at SS and FF, shift
     - +11.3 ps at SS, FF not run
     - +14.3 ps and -0.02 ps
   * - flat skew at SS and FF
     - 97.3 ps and 88.3 ps
     - 136.1 ps and 111.3 ps
   * - partition pin slew at SS, input and output
     - 359.1 ps and 403.1 ps
     - 297.3 ps and 122.0 ps

The r16 column's flat hold at SS without the SI hops, its shift figure
and its pin slews are from the new script run on the r16 databases
before they were rebuilt. LVS, IR drop (1.86% on VDD) and power pass
in a second run (``build/so_r17_top_lvs``).

Three base figures are worse than in r16:

- The one setup miss is the grant's select of slot 1's data. The grant
  no longer reaches a clock gate, but it still selects 105 bits in each
  slot.
- The scan output slews come from u_bank0's four chain outputs, whose
  port pins (``scan_out[3]`` to ``[6]``) stand within 36 nm of each
  other at x = 9.5 um. Placement put their BUFx2 port buffers 33 um away
  beside the bank's pins. The ECO stage splits nets to cell pins, not to
  ports.
- Flat skew: the earliest register, ``u_completion1.g_valid[155]`` at
  388.6 ps, hangs below ``clkbuf_3_4_0_clk_regs``, which the ECO stage
  kept in all three of its rounds in both passes, since registers below
  it had 1.7 to 21 ps of setup room against the 40 ps that the stage
  keeps.

Final drop's top
----------------

``make FLOW_VARIANT=quota BLOCK_VIEW_STAGE=6_final finish-ptc_top``
started once the base top was placed, so the drop copied the r17 base's
pins, and ``frozen`` passes. Its repair at global route also ended with
no endpoint under the margin (-26.1 ps in r16). Once routed it read:

.. code-block:: text

  fail setup/func/SS: -0.010653 ns (at least 0), u_lane1.read_pointer[1]$_SDFFE_PN0P_/QN to u_arbiter.slot0_data[88]$_DFF_P_/D; 2 of 11423 endpoints miss
  fail slew/func/SS: 3 pins over; worst scan_out[4] 0.4076 ns (at most 0.32), scan_out[3] 0.3971 ns (at most 0.32)
  fail slew/func/TT: 65.027 ps (at most 60), u_arbiter.fill_op[2]$_DFF_P_/CLK; 1 of 4489 pins over

The two setup misses run from the barrier search of lane 1 through a
select that the placement repair had buffered as a chain of two BUFx5
with 36 loads each. These are the misses that the base's ECO stage
mends, and its flat skew (126.7 ps) needed the stage's clock delays as
well, so the drop's top now runs the same two-pass stage
(``ECO_LEVELS_quota``) and hands off its database. Its clock floor is
470 ps instead of the base's 452 ps, because the drop's banks clock
their latest registers at 568.9 ps, 47 ps after the base's latest. The
stage put 214 delay buffers into the tree in its first pass and 10 in
its second, and 168 and 150 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (no ECO stage)
     - r17, before the ECO stage
     - r17, after both passes
   * - setup at SS
     - -7.7 ps (slot 1 clock gate enable)
     - -10.7 ps (2 slot data inputs)
     - +2.2 ps
   * - hold at FF
     - met
     - +11.3 ps
     - +2.7 ps
   * - slew
     - 337.7 ps at ``scan_out[3]``
     - 407.6 ps at ``scan_out[4]``
     - 407.6 ps at ``scan_out[4]``
   * - clock slew at TT
     - met
     - 65.0 ps at ``u_arbiter.fill_op[2]``
     - met
   * - flat functional hold at SS and FF
     - -22.7 ps and -9.1 ps (SI hops included)
     - +35.3 ps and +6.7 ps
     - +5.1 ps and +2.7 ps
   * - flat shift hold at SS and FF
     - -45.8 ps at SS
     - -45.9 ps and -40.1 ps
     - -45.9 ps and -40.1 ps
   * - flat skew at SS and FF
     - 125.9 ps and 112.2 ps
     - 126.7 ps and 116.9 ps
     - 108.1 ps and 109.9 ps
   * - partition pin slew at SS, input and output
     - 298.8 ps and 409.1 ps
     - 297.3 ps and 224.9 ps
     - 297.3 ps and 227.2 ps

The shift-mode hold miss is ``scan_in[2]`` into the AXI chain's first
register, ``axi_rst_pipe[0]``, clocked at about 403 ps. Its input budget
counts from the mean arrival at the AXI port registers, which in flat
timing are mostly the miss partition's ``u_fetch`` registers, and the
drop's miss partition clocks some of them near 280 ps, the same cause
as its AXI skew of 124.3 ps. The top's own sign-off, which sees the
partition as a view, reads +56 ps on this path. In the base, whose miss
partition has 35.5 ps of AXI skew, the same run passes (+14.3 ps at
SS). Mending it belongs to the drop's miss partition's clock tree, which
was not built again.

The scan output slews have the base's cause. In both tops the ECO stage
delays early clock cells only where every register below keeps 40 ps of
setup, and splits long nets only where their loads are cell pins.

Other checks
------------

LVS, IR drop and power pass on both tops after their ECO stages
(``build/so_r17_top_lvs``, ``so_r17_topq_lvs``), with 1.86% of drop on
VDD in both. The scan shift simulation passes all 24 chains of each top,
4,734 shifts each, and the target checks pass (SLVT 4.8% in the base
top and 6.2% in the drop's).

Not run
-------

DRC, gatesim, the bench on the netlists and the whole sign-off run of
either top, and ``make signoff`` as one run. The partitions were not built again, so their
pending rows keep their r14 and r15 figures. The drop's r16 flat
figures in the table are from the old script (functional hold with the
SI hops) and from the new script's first shift run on the r16 database.
