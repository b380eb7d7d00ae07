r5: the bank's misses traced on its routed database, and an ECO that did not route
===================================================================================

Run r5 starts from the bank's r4 final database (58 x 175 um, 0e8c1bc).
Its sign-off misses were read in OpenSTA with sign-off's own SPEF,
Liberty and SDC, one corner a session, and then in an ECO session of
our own (``runs/r5_bank_eco.tcl`` at f4f0abe, since grown into the ECO stage
``flow/common/eco.tcl``, run through ORFS ``make run`` on
four threads) that extracts the routed database with OpenRCX, reads
the SPEF into both corners and reads the SDC after it.

Causes
------

Setup, -71.5 ps at SS at the tag clock-gate enables. The worst path
starts at ``in1_inv``, whose inverter (``_08942_``, INVx13, 33 loads)
stands at the pin end (y = 165 um) and drives loads down to y = 80 um.
The detailed router took that net far beyond its global route, and the
far loads see 105 ps of wire delay and 317 to 334 ps of slew::

    33   57.2   31.9   21.5  336.2 v _08942_/Y (INVx13_ASAP7_75t_L)
                316.9  105.2  441.4 v place3243/A (BUFx12f_ASAP7_75t_SL)

The same loads are the six pins of the slew miss (334 ps at FF against
320 ps), so the two misses have one cause. The repair after global
route never saw it.

Hold, -27.6 ps at FF on the dispatch inputs. The register tree hangs
its leaves at two depths. Leaves straight off ``clknet_0_clk_regs``
clock at 225 to 239 ps at SS, and leaves one buffer lower at 268 to
280 ps. Of the dispatch input registers, 64 sit on early leaves and 94
on late ones (``clkbuf_leaf_2`` to ``_5``, ``_7`` and ``_8``), whose
port paths then read as below at sign-off (averages per leaf group):

.. list-table::
   :header-rows: 1

   * - Input register leaves
     - Registers
     - Clock at SS
     - Setup at SS
     - Hold at FF
   * - early
     - 64
     - 230 to 249 ps
     - +18 ps
     - +1.4 ps
   * - late
     - 94
     - 260 to 279 ps
     - +15 ps
     - -7 ps

The worst endpoints are ``in1_valid`` (hold -27.1 ps at FF, setup
+62.4 ps at SS) and ``in1_op[2]`` (-24.5, +56.5), then ten at -11 to
-14 ps of hold with 23 to 29 ps of setup. A hold buffer costs about 1.8
times its FF delay at SS, so those ten cannot be mended by buffers
alone. ``in0_inv`` already misses setup by 20 ps at SS on a late leaf.

Clock slew, 65.6 ps at TT on ``in1_key[18]`` and ``in1_key[3]``: both
hang on ``clkbuf_leaf_17_clk_regs`` (22, 109 um) from y = 39 and 44 um,
70 um away.

Edits tried
-----------

- Long nets: a BUFx12f at the centre of the loads above 224 ps of a net
  with a load above 272 ps. Three nets were split (``_01930_``,
  ``op_key[7]``, ``net3424``).
- Far clock sinks: registers more than 40 um from their leaf buffer get
  a copy of that buffer beside them.
- Setup repair by sizing and swaps, hold repair with a 3 ps margin
  that may not cost setup.
- Late input leaves moved up to the early leaves' net (one trial).

With the split nets timed from their pins alone, the setup repair
reached +1.7 ps in the session. The hold repair inserted 1 to 3 buffers
and left -33 ps, because every further buffer broke setup at SS.
Moving the late input leaves up took their setup to -72 ps (at
``in0_inv``, from -20), and the repair brought it back only to -45 ps,
so that edit was dropped.

Routing the ECO failed three ways, each stopped:

.. list-table::
   :header-rows: 1

   * - Routing
     - What happened
   * - ``global_route -start_incremental``, edits, wires of changed nets destroyed, ``-end_incremental``, ``detailed_route``
     - 185,508 violations at 30% of the first pass and 468,058 at 80%. The database keeps a guide for each of its 12,925 nets, so the router routed every net again over the wires still in place.
   * - as above, with the guides of every unchanged net cleared (``runs/r5_bank_eco_route.tcl``, one split only)
     - 312 violations after the first pass and 258 after the second, then ``DRT-1231`` (``g_slot[17].tag[29]$_DFF_P_/D`` has no access point) on a net without guides.
   * - every signal wire removed and a new global route for the flow's detailed route
     - not routed: at global route the session read -93 ps of setup and -66 ps of hold, and a 45-minute detailed route on ten threads did not fit beside the miss partition's.

Not run: a detailed route of any ECO, and so no sign-off of one. The
bank's sign-off figures stay those of r4. The routing trial's script
is kept in ``runs/`` as its record; the session's script is the ECO
stage now.
