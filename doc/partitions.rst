Partition interfaces
====================

The top (``ptc_top``) contains the lane logic, the dispatch arbiter and
the completion buffer, and instantiates four copies of ``ptc_bank``
(``u_bank0`` to ``u_bank3``) and one ``ptc_miss`` (``u_miss``). Every
partition port is registered inside the partition, on both sides, so
top-level wires run flop to flop. All buses below are in ``core_clk``
except the AXI port.

Cycle numbers count rising edges of ``clk``. An operation "at edge *t*"
is in a register that captured it at edge *t*.

Dispatch bus (``dsp0_``, ``dsp1_``)
-----------------------------------

The top's dispatch register drives two slots to every bank and to
``u_miss``. Slot 0 always carries the older operation. An INV or REG op
may arrive before LOOKUPs of its lane that were accepted before it. A
bank acts on an operation whose ``bank`` field equals its ``bank_id``
(LOOKUP and the fill ops) or on every REG and INV.

.. list-table::
   :header-rows: 1

   * - ``op``
     - Name
     - Fields used
   * - 0
     - NOP
     - none
   * - 1
     - LOOKUP
     - bank, vrf, root, index (entry), class
   * - 2
     - REG
     - index (register), data = {vrf, mask}
   * - 3
     - INV
     - key = {vrf, root}, mask = care mask {vrf mask, root mask}
   * - 4
     - FILL_ALLOC
     - bank, vrf, root, class
   * - 5
     - FILL_WRITE
     - bank, index[3:0] = beat
   * - 6
     - FILL_COMMIT
     - bank, index[0] = stale
   * - 7
     - (unused)
     -

In one cycle a bank receives at most one tag-using operation (LOOKUP,
FILL_ALLOC, FILL_COMMIT) and at most one operation on each of its four
macros. A LOOKUP uses macro ``index[4:3]``. A FILL_WRITE of beat *k*
uses macros 0 and 1 for even *k* and 2 and 3 for odd *k*. INV and REG
use neither. The arbiter keeps these rules, so a bank never arbitrates.

Bank pipeline and return (``ret_``)
-----------------------------------

For an operation in the top's dispatch register at edge *t*:

.. list-table::
   :header-rows: 1

   * - Edge
     - Bank register
     - Work in the cycle before this edge
   * - *t* + 1
     - input register
     - north channel
   * - *t* + 2
     - slot register
     - tag compare, INV match, victim choice
   * - *t* + 3
     - macro output
     - macro read or write
   * - *t* + 4
     - return register
     - word and entry select
   * - *t* + 5
     - top return register
     - north channel

A LOOKUP returns ``ret_valid`` = 1 with ``ret_hit`` and ``ret_data`` (the
entry) in the bank's return register at *t* + 4. Other operations
return nothing. The top knows from its delay line which lane and
sequence number each return belongs to.

When an INV in slot 0 and a tag-using operation in slot 1 reach a bank
at the same edge, the slot-1 operation compares against the tags with
the INV's matches already cleared. An INV clears every valid slot whose
tag matches, and cancels the filling slot if its key matches. An INV in slot 1 beside a FILL_ALLOC in slot 0 with a
matching key cancels that install. Every commit of an install that was
not dropped counts as a use for the pseudo-LRU. ``ret_data`` is 0 on a
miss.

Fill ops (``frq_``) and fill data (``fil_``)
--------------------------------------------

``u_miss`` requests one fill op at a time. It raises ``frq_valid`` for
one cycle with the op's fields, and raises no other request until it
has registered ``frq_grant``. The top holds the request until it
dispatches the op and drives ``frq_grant`` high for one cycle from the
dispatch register, at the edge at which the op enters it. A fill op that
has waited four cycles wins its bank over the lanes.

For a FILL_WRITE of beat *k*, ``u_miss`` drives beat *k* on ``fil_data``
from its own output register from the edge at which it raises the
request until the edge after the one at which it registers the grant.
The bank registers ``fil_data`` at edge *t* + 2, when the FILL_WRITE
moves from its input register to its slot register, and writes the
macros from that register at *t* + 3. With the grant in the top at *t*
and in ``u_miss`` at *t* + 1, the earliest change of ``fil_data`` is at
*t* + 2, so the bank captures beat *k*.

A FILL_COMMIT is requested at least 16 cycles after its FILL_ALLOC. Its
stale bit is set if an invalidate covering the block reached ``u_miss``
after the FILL_ALLOC was requested. The bank leaves the slot invalid if
the stale bit is set, or if an INV matched the filling slot after its
FILL_ALLOC, or if the FILL_ALLOC was dropped (key already valid) or
declined (quota). A bank has at most one filling slot.

Misses (``mrq0_``, ``mrq1_``)
-----------------------------

The top forwards each LOOKUP return with ``ret_hit`` = 0 as a miss in
the cycle after its top return register, one slot per dispatch slot,
with the key, entry index, lane, sequence number, class and length from
its delay line. There is no ready. ``u_miss`` raises ``mst_hold`` while
its staging and replay queue are within the round trip of full. The top
forwards only the misses of lookups that it dispatched while its
registered copy of ``mst_hold`` was low, and keeps the others in its
lane's retry queue until the hold is low. Misses already in flight when
the hold rises are still accepted.

Answers (``mrs_``)
------------------

``u_miss`` may launch one answer in a cycle in which its registered copy
of ``mrs_ready`` is high. The top registers ``mrs_ready`` and must accept
up to three answers after the edge at which it drops it. ``mrs_flags``
uses the result-lane encoding (hit is always 0).

Status (``mst_``, ``qst_``)
---------------------------

``mst_ready`` is high once ``u_miss`` is out of core reset, the sketch is
cleared, and the reset handshake with the AXI side has completed. The
top keeps both lanes' ``ready`` low until it is high. ``mst_hold`` is
described above.

Each bank drives ``qst_full[c]`` high while class *c* holds its quota of
blocks in that bank. The top registers the four banks' vectors and
forwards them to ``u_miss`` as ``qst_full[16*b+15:16*b]``. The base
revision has no quota, so the banks drive zero. ``u_miss`` ignores the
port in both revisions, since the final drop decides an install at quota
in the bank. The port exists in the base so that the final drop changes no
partition port.

No port of ``ptc_top`` shows the flags, so the final drop's bank bench
``tb/ptc_bank_quota_tb.sv`` stands one bank alone and checks every flag
in every cycle after reset. A flag must be high one edge after the
class's valid blocks reach its quota, and low one edge after those
blocks, with the blocks that left the class in the last 18 cycles, stay
below it. Run ``+test=counts`` takes each class to its quota and off it,
with installs of the classes one index bit away beside it, then sends
random installs, INVs and quota writes around a core reset. Run
``+test=full`` installs a class with quota 1 and no block into a bank
full of another class's blocks, at every phase of the recount.

Resets
------

The top synchronises ``rst_n`` in ``core_clk`` and ``aresetn`` in
``axi_clk`` (asynchronous assertion, three-flop release) and sends each
through a pipeline of two more flops to every partition. Each partition
registers its reset inputs once more before the fan-out, and the top's
own logic takes the same extra stage, so every level leaves reset in
the same cycle. Partition ``rst_n`` and ``arst_n`` ports are
synchronous and budgeted like every other partition port. ``u_miss`` also takes the raw ``aresetn`` for its AXI
handshake registers, and the top's ``lkN_ready`` and ``rsN_valid``
registers take the raw ``rst_n``.

Scan
----

.. list-table::
   :header-rows: 1

   * - Top ``scan_in`` bits
     - Chains
   * - 1 to 0
     - top, ``core_clk``
   * - 2
     - top, ``axi_clk``
   * - 6 to 3
     - ``u_bank0`` (3 to 0)
   * - 10 to 7
     - ``u_bank1``
   * - 14 to 11
     - ``u_bank2``
   * - 18 to 15
     - ``u_bank3``
   * - 22 to 19
     - ``u_miss`` core chains (3 to 0)
   * - 23
     - ``u_miss`` AXI chain (4)

``scan_out`` uses the same bits. In the RTL, chains are not stitched and
scan outputs are tied low. The flow inserts the chains.
