p1: first placement of every level
==================================

The first placement of each level, on the first complete RTL, at
1.0 GHz with scan flops swapped in and stitched, SS corner, 5% OCV and
the specification's uncertainty. The runs used the work tree while the RTL
was landing, so ``runs.csv`` gives the nearest commit followed by a
``+``.

Bank reset
----------

The bank missed setup by 161 ps, every failing endpoint a reset-gated
flop behind the ``rst_n`` port::

    slot_filling[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  945.85 1106.76 -160.90 (VIOLATED)
    820.0  820.0 v input external delay
     33   29.6   52.8 1051.1 v place2707/Y (BUFx5_ASAP7_75t_L)

The reset is budgeted like every other partition port (820 ps outside),
but fanned out to 1,586 flops without a register at the pin. Every
partition now registers its reset inputs once more, and the top's own
logic takes the same extra stage, so all levels still leave reset in one
cycle.

Miss partition outline
----------------------

At the plan's 45 x 175 um the macro placer stopped::

    [ERROR MPL-0065] movable cells do not fit

The partition synthesised to about 25,000 kit cells at ``MSHR_DEPTH`` 32
against the plan's 19,000. Staging, fill-data prefetch and the AR order
queue were not in the plan's estimate. A scratch run at 80 x 175 um
placed with -61 ps of setup slack.

Cell count and MSHR_DEPTH
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Placed logic cells (taps excluded)
   * - ``ptc_top`` own
     - 13,891
   * - ``ptc_bank`` (each of four)
     - 9,376
   * - ``ptc_miss`` at depth 32
     - 28,972
   * - total
     - about 80,400

Clock trees and hold buffers on about 3,200 macro inputs are estimated
to add 10,000 to 14,000 cells. Each miss-status entry adds about 370
cells, so the largest accepted depth, 48, comes nearest the planned
108,000, and ``MSHR_DEPTH`` was set to 48. The bank is about half the
plan's 20,000, so the total stays short of 108,000. Nothing was added
to reach a size. The count is to be taken again after the first clock
tree and hold repair.
