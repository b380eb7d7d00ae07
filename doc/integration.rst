Integration notes
=================

Yecla-PTC is delivered as one hardened block (``ptc_top``) that contains
four copies of the bank partition and the miss partition. Chip
integration sees only ``ptc_top``. The DPU instantiates it twice, once
for each 400G port group, and the two instances share nothing.

Hand-off views
--------------

``make views`` builds, from a clean checkout, the views that chip
integration reads. They are written under ``build/views/`` and are not
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``ptc_top.gds``
   * - abstract
     - ``ptc_top.lef``
   * - timing
     - ``ptc_top_slow.lib``, ``ptc_top_fast.lib``, one corner per session
   * - netlist
     - ``ptc_top.v``
   * - parasitics
     - ``ptc_top.spef``
   * - constraints
     - ``ptc_top.func.sdc``, ``ptc_top.shift.sdc``

Clocks and resets
-----------------

Both clocks enter at the southwest corner, where the DPU's clock spine
ends. ``clk`` (core, 1.0 GHz) and ``aclk`` (AXI, 750 MHz) are
asynchronous. Each reset is asserted asynchronously, must be held low
for at least 16 cycles of the slower clock, and may be released in any
cycle. The block synchronises both internally, so the integrator needs
no reset synchroniser. After a core reset the lanes stay not ready for
up to 300 cycles (sketch clear and reset handshake).

Port timing
-----------

Lane and result ports are budgeted at 450 ps of the 1.0 ns period
outside the block (the DPU's packet pipeline alongside), and the AXI
port at 530 ps of 1.333 ns (the NoC router across the channel). Budgets
count from the mean clock arrival at the block's port registers, so the
integrator times the outside path from the clock at the block's pins
plus the block's insertion delay (at most 595 ps).

Pins
----

Lanes and results are on the west edge, the AXI port on the south edge
under the miss partition, and both clocks at the southwest corner. Scan
ports (24 chains, ``scan_en``, ``scan_mode``) are on the south edge.
Supply pins are on M9. Signal routing uses M1 to M7, and M8 and M9 carry
power only.

Test
----

The block has full scan with 24 chains that never mix clock domains.
Chains 0, 1 and 3 to 22 are in ``core_clk`` and chains 2 and 23 in
``axi_clk``. In shift mode both clocks run at 100 MHz, ``scan_en`` and
``scan_mode`` are 1, and the chains invert (the kit's scan flop has only
an inverting output), which the pattern generator must allow for.
