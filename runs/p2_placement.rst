p2: placement at MSHR_DEPTH 48
==============================

Every level from a clean build with ``make timing-ptc_bank
timing-ptc_miss`` and then ``make timing-ptc_top check-floorplan-ptc_miss``
at commit 613f445, four threads per level. The partitions took 6.5
minutes side by side, and the partition views and the top 6.2 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Placed logic cells
     - Scan flops
     - Utilization (ours / with macros)
     - WNS at SS (ps)
     - TNS (ps)
   * - ``ptc_bank``
     - 62 x 175
     - 9,457
     - 1,586
     - 32.2% / 69.0%
     - -13.2
     - -13.2
   * - ``ptc_miss``
     - 80 x 175
     - 35,091
     - 6,655
     - 48.8% / 57.7%
     - -11.1
     - -51.1
   * - ``ptc_top``
     - 425 x 199.8 (die)
     - 13,936 own
     - 3,307
     - n/a
     - +131.6
     - 0

Every level is inside the -50 ps target. The worst partition paths are
flop-to-port paths with 180 ps inside the partition, where the kit's
flops have only an inverted output and every registered output carries
an inverter and a buffer. The bank sits at 32% because it is about half
the plan's size; its outline will be narrowed at RTL freeze, which makes
room for the wider miss partition within the die's 2:1 shape.

Placed logic cells are 86,855 in all (taps excluded), before clock trees
and hold repair. Hold, clock trees and routing were not run.
