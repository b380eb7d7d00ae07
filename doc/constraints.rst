Timing constraints
==================

Each level has one SDC per mode under ``constraints/``, in ps and fF:
``ptc_bank``, ``ptc_miss`` and ``ptc_top``, each with ``func`` and
``shift``. The files are arranged by clock and then by interface. The
flows read the ``func`` file of their level, and sign-off reads both
modes at SS, TT and FF.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - ``clk``
     - 1000 ps
     - 10000 ps
     - 30 ps
     - 8 ps
   * - ``axi_clk``
     - ``aclk``
     - 1333 ps
     - 10000 ps
     - 40 ps
     - 8 ps

The clocks are asynchronous. We declare no clock groups. Every path
between them is bounded instead (see Exceptions).

- In ``func``, ``scan_en`` and ``scan_mode`` are held at 0 by case
  analysis. The SI pins of the scan flops keep their timing checks with
  ``scan_en`` at 0, so the flow still sees and repairs hold on the shift
  paths at the functional clock.
- In ``shift``, both are held at 1. Port budgets stay as in ``func``,
  since the outside world is the same.

Every cell and net takes a 5% derate, early and late. The kit's
``fakeram_256x128``, ``fakeregfile_128x64`` and ``fakeregfile_64x64``
have only a typical view, so their cell delays take 10%.

Top port budgets
----------------

These are the specification's limits. They count from the mean clock
arrival at the port registers (``at_mean_arrival``), so insertion delay
does not eat into them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Driver
     - Load
   * - ``lk0_``, ``lk1_``, ``rs0_``, ``rs1_``
     - ``core_clk``
     - 450 ps
     - BUFx2_ASAP7_75t_R
     - 5 fF
   * - ``axi_``
     - ``axi_clk``
     - 530 ps
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - ``scan_``
     - ``core_clk``, and ``axi_clk`` for chains 2 and 23
     - 20% of the period
     - BUFx4_ASAP7_75t_R
     - 10 fF

Scan has no limit of its own. We give the tester side 20% of the
period (200 ps in ``func``, 2000 ps in ``shift``).

Partition port budgets
----------------------

Every partition port is registered inside the partition, on both sides,
so a wire between levels runs from a register in one level to a
register in another. We split the 1000 ps period of such a path as
follows, from ASAP7 RVT figures at SS:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Basis
   * - setup uncertainty
     - 30 ps
     - the specification's
   * - launch inside the driving level
     - 150 ps
     - clock to QN 65 ps, output buffer and pin wire about 45 ps
   * - capture inside the receiving level
     - 150 ps
     - input buffer 35 ps, enable or reset gate 40 ps, setup 33 ps
   * - skew between the levels' mean arrivals
     - 100 ps
     - the specification's skew limit
   * - channel
     - 570 ps
     - the remainder

The longest channel run is the dispatch bus from the top zone to the
far edge of ``u_bank3``, about 360 um. A BUFx4 every 100 um of M7 costs
about 85 ps a stage at SS, so the run needs about 310 ps, or 330 ps with
the 5% derate. The remaining 240 ps cover the bus's fanout to five
partitions and detours around the power straps.

A partition therefore sees 820 ps outside its input registers (launch
150, skew 100, channel 570) and 820 ps after its output registers
(channel 570, skew 100, capture 150).

The miss partition's inputs from the top zone are the exception. Their
launch registers stand in the 30 um top zone, across the 12 um gap from
the partition's west edge, so their channel is one repeater stage and
the dispatch bus's branch towards the banks rather than the 360 um run.
We give them 400 ps (launch 150, skew 100, channel 150). Flat timing at
SS of the r10 top with the r12c bank and the r5 miss partition put the
latest arrival 203 ps after the partition's register mean (``frq_grant``;
dispatch 193 ps, requests 169 ps). Under 820 ps the partition's short
input paths had only 10 to 35 ps of setup room and missed hold at every
corner, so the 420 ps freed goes to delay on those paths. The minimum is 0 on both sides,
except on the banks' inputs (see below), so every partition is
hold-clean on its own and the top repairs hold on its channel wires
against the partitions' timing views.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Clock
     - Input and output delay
     - Reason
   * - ``dsp*``, ``fil_data``, ``ret_*``, ``qst_full`` (bank)
     - ``core_clk``
     - 820 ps
     - channel split above
   * - ``mrs_*``, ``frq_*`` outputs, ``fil_data``, ``mst_*``, ``qst_full`` (miss)
     - ``core_clk``
     - 820 ps
     - channel split above
   * - ``dsp*``, ``mrq*``, ``mrs_ready``, ``frq_grant`` (miss)
     - ``core_clk``
     - 400 ps
     - launch registers in the adjacent top zone
   * - ``rst_n`` (bank and miss), ``arst_n`` (miss)
     - ``core_clk``, ``axi_clk``
     - 600 ps
     - no register at the pin, so 370 ps inside for the fanout to every reset flop
   * - ``axi_*`` (miss)
     - ``axi_clk``
     - 580 ps
     - the top's 530 ps plus 50 ps for its port buffer and the 12 um south channel
   * - ``bank_id``
     - ``core_clk``
     - 100 ps
     - tied in each copy at the top, so budgeted like a register output
   * - ``scan_*``
     - both
     - 40% of the period
     - the tester's 20% plus 20% for the top wire to the partition's south edge

The synchronised resets are the exception to the rule that every
partition port is registered at the pin. Each fans out to every reset
flop of its domain (about 120 in a bank), which took 290 ps in the
first placed bank. We give it 370 ps inside and leave 350 ps of channel,
enough for the 360 um run on the south channel (330 ps at SS with
derate). The top's reset pipeline flop is the launch, as for any other
channel wire.

Drivers are BUFx4_ASAP7_75t_R, the top's channel repeater, and loads are
10 fF (the repeater's input and up to 50 um of M7 at 0.147 fF/um).
``bank_id`` reads deep into the bank's op decode, so it could not meet
the 820 ps budget of a channel input although it never switches.

Minimum input delays
~~~~~~~~~~~~~~~~~~~~

A partition's minimum input delay counts from the mean clock arrival at
its own registers, like the maximum. What the top delivers is measured
on the routed hierarchy by ``make budget-fast`` and ``make budget-slow``
(``scripts/port_budget.tcl``). For each partition input it reads the
earliest data arrival at the partition's first cell on the pin's net,
which includes the launch register's clock arrival and clock-to-output
in the top, the top's repeaters and wire, and the top's skew to the
partition. It subtracts the mean clock arrival at the partition's
registers, taken midway between early and late as the partition's SDC
takes it. The smallest figure over the pins of a port group and over
the four bank copies is the top's guarantee.

On the base revision's r7 layout (bank r4, miss partition r5) it gave:

.. list-table::
   :header-rows: 1

   * - Ports
     - FF
     - SS
     - Worst pin at FF
   * - bank ``dsp0_*``
     - 70.4 ps
     - 161.7 ps
     - ``u_bank0/dsp0_mask[23]``
   * - bank ``dsp1_*``
     - 80.0 ps
     - 170.8 ps
     - ``u_bank0/dsp1_vrf[2]``
   * - bank ``fil_data``
     - 46.2 ps
     - 92.2 ps
     - ``u_bank0/fil_data[7]``
   * - miss ``mrq0_*``, ``mrq1_*``
     - -5.4 ps
     - 12.8 ps
     - ``u_miss/mrq1_vrf[10]``
   * - miss ``dsp0_*``, ``dsp1_*``
     - 5.8 ps
     - 34.3 ps
     - ``u_miss/dsp1_root[5]``
   * - miss ``axi_*``
     - 0.4 ps
     - 2.8 ps
     - ``u_miss/axi_rdata[97]``

Each bank input gets the smallest figure less 30 ps, rounded down to
5 ps, which leaves room for a later top layout: 40 ps on the dispatch
inputs and 15 ps on ``fil_data``. The bank's dispatch registers hang on a leaf that
is later than the bank's register mean at FF, so with a 0 ps minimum
the bank alone missed hold on them (-27 ps in r4) while flat timing met
it. Flat timing stays the judge of every port path.

Every other minimum stays at 0 ps. The miss partition's request inputs
arrive 5.4 ps before its register mean at FF, so the top does not even
deliver the 0 ps that the partition assumes for them. The staging
registers still meet hold in flat timing (+1.6 ps in r7) because their
own leaf is early, but a partition alone cannot show that, and its hold
misses on those inputs must be mended inside the partition.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Exception
     - Reason
   * - all
     - ``set_case_analysis`` on ``scan_en``, ``scan_mode``
     - 0 in ``func``, 1 in ``shift``
   * - ``ptc_miss``
     - ``set_max_delay 1000 -ignore_clock_latency`` between ``core_clk`` and ``axi_clk``, both ways, with ``set_false_path -hold``
     - every such path ends on a ``ptc_sync`` first stage or on data that a synchronised Gray pointer qualifies (below). One core period keeps the spread of a Gray pointer's bits under one period of either clock.
   * - ``ptc_miss``
     - ``set_max_delay 1000`` from ``aresetn``, with ``set_false_path -hold``
     - the raw AXI reset clears ``axi_arvalid`` and ``axi_rready`` asynchronously
   * - ``ptc_top``
     - ``set_max_delay 1000`` from ``rst_n`` and ``aresetn``, with ``set_false_path -hold``
     - asynchronous assertion into the reset synchronisers, the port handshake flops and ``u_miss``
   * - ``ptc_top``
     - ``set_max_delay 1000`` to ``u_miss/aresetn``
     - the pin has no check in the partition's timing view, so the bound names it
   * - ``ptc_top``
     - ``set_case_analysis`` on tied partition outputs
     - see below
   * - flat, ``func``
     - ``set_false_path`` to every SI pin
     - with ``scan_en`` at 0 each scan mux passes D, so nothing is captured from SI. ``scripts/flat_timing`` first checks that every SE pin reads 0, and its ``shift`` run times these hops
   * - flat, ``shift``
     - ``set_false_path`` to the D pin of every scan flop
     - with ``scan_en`` at 1 each scan mux passes SI, so nothing is captured from D. ``scripts/flat_timing`` first checks that every SE pin reads 1, and its ``func`` run times these paths
   * - flat, ``shift``
     - case analysis on ``scan_en`` removed after that check, ``set_false_path`` from ``scan_en``
     - OpenSTA passes no rising edge through a clock gate whose test enable is held at 1. ``scan_en`` stays at 1 for the whole shift, so it launches nothing

Synthesis ties some partition outputs to constants, and the partition's
timing view has no arc for a tied pin. The top holds each at its value,
so that the ports and registers behind it stay constrained:

- ``u_miss`` AR fields: ``axi_arid`` 0, ``axi_arlen`` 15, ``axi_arsize``
  5, ``axi_arburst`` 1 and ``axi_araddr[8:0]`` 0, as the interface
  specification fixes them (AXI read port).
- ``u_miss/frq_op[2]`` is 1, since fill ops are 4 to 6.
- ``u_miss/mrs_flags[0]`` and ``[3]`` are 0, since an answer never
  carries the hit or configuration flag.
- ``u_bank*/qst_full`` is 0 in the base revision, which has no quota.
  The final drop drives it from the quota counters, and this line then
  goes.

There is no multicycle path, and no false path inside one clock.

Crossings
---------

The ``[[crossing]]`` entries of ``signoff/ptc_miss.toml`` list every
crossing in ``u_miss``, all in its AXI read side (``u_fetch``):

.. list-table::
   :header-rows: 1

   * - Scheme
     - From
     - Reason
   * - synchroniser
     - ``core_request``, ``core_ack``, ``axi_request``, ``axi_ack``
     - reset handshake levels, two-flop ``ptc_sync``
   * - synchroniser
     - ``ar_write_*``, ``free_gray``
     - Gray pointers into the AXI side, cleared during its reset handshake
   * - synchroniser
     - ``ar_read_*``, ``write_*``
     - Gray pointers into the core side, cleared during its reset handshake
   * - qualified
     - ``g_ar_entry*.entry_address``
     - AR queue words, read only below the synchronised write pointer
   * - qualified
     - ``error_flag``
     - per-block error flags, sampled only while the block is complete and not freed
   * - other
     - ``aresetn``
     - raw reset of ``axi_arvalid`` and ``axi_rready``, whose D stays 0 until ``arst_n`` rises

Synthesis merges the top bit of the AR write pointer's Gray code with
its binary count, which is why the entries name ``ar_write_*`` and
``ar_read_*``. The fill buffer (four ``fakeregfile_64x64``) is written
on ``aclk`` and read on ``clk``. Its crossing lies inside the macros,
where the check does not look. The core side reads a row only once the
synchronised write pointer shows it written, which the bench has to
show, since no structural check sees it.

The top's own crossings are its two reset synchronisers and the port
handshake flops on the raw resets.

Checks run
----------

``signoff run --early`` gave SIGNOFF PARTIAL at every level, with lock,
sdc, constrained, exceptions and the tap rule passing:

- ``ptc_bank`` and ``ptc_miss`` on their synthesised netlists and on
  their first placements.
- ``ptc_top`` on its synthesised netlist and on its placement, against
  views of the placed partitions.

``signoff run --only crossings`` passed on the placed ``u_miss`` and on
the placed top, with every crossing listed.

On the first placed top, with ideal clocks at SS, the worst channel
paths kept positive slack: 397 ps on the dispatch bus into ``u_bank3``
and 281 ps on its reset. Slack, clock latencies, reference pins and what
a port delay counts from are judged only in a whole run, which needs
routed layouts, so the budgets above are not yet confirmed there.
