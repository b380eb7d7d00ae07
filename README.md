# Yecla-PTC

Yecla-PTC is the route-lookup prefix cache of a DPU. It caches hot
blocks of the host forwarding table (256 leaf-pushed 16-bit results
under one VRF and /16 root), answers two lookup lanes per cycle, and
fetches missing blocks over a 256-bit AXI read port. It is implemented
in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and our own Tcl hooks, in
three levels: `ptc_top`, four placed copies of `ptc_bank`, and
`ptc_miss`, with 29 SRAM macros.

<img src="doc/images/ptc_top_r17_routed.png" width="450" alt="ptc_top routed after its ECO stage (run r17)">

**Status: not signed off.** Lookups are dispatched while the miss
partition holds the dispatch, and a held lookup that misses is retried
from its lane's retry queue. A lane's INV or REG_WRITE goes ahead of its
own lane's older beats and retries while that lane has an older result
pending, so a lone hit leaves at *e* + 8 whatever the other lane
carries, one cycle later for each fill op that takes the other slot
(`doc/plan.rst`, design review rows H1 to H13). In r17
(`runs/r17_dispatch_gates.rst`) both revisions' tops were built again
from synthesis through `make` and through the top's two-pass ECO stage,
which the final drop now runs too. The dispatch slots' data gates open
for any waiting candidate, the lane queue selects its head by a one-hot
pointer, and partition outputs drive long top nets through a top
buffer. The tops sit on the partitions' r15 and r14 final databases,
which were not built again:

- Base bank (r15): its two-pass ECO database passes every sign-off
  check but the die area goal (SIGNOFF OPEN, setup +5.1 ps, hold
  +9.1 ps).
- Base miss partition (r14): sign-off fails setup by 26.1 ps and its
  `fil_data` outputs by 27.8 ps, and passes its other checks.
- Base top (r17): in a run of sign-off's slack, clock, electrical,
  routing and corner checks it passes clocks, routing and corners, and
  misses setup by 6.9 ps on one slot data input, hold by 0.02 ps at FF
  on one scan hop, and slew at three scan outputs (381.2 ps at
  `scan_out[5]`). LVS, IR drop and power pass. Flat timing passes hold
  in functional mode (+4.2 ps at FF) and every partition pin's slew
  (297.3 ps, against 359.1 ps at a bank input in r16), and misses skew
  (136.1 ps at SS, 97.3 ps in r16) at a completion register that the
  ECO stage could not delay, and setup on the miss partition's own path.
- Final drop's bank (r15): setup -32.7 ps at its compare mask's select
  and slew on two pins by 5.2 ps. A third ECO of it (r16) lost setup
  again, so the drop hands off the bank's own database.
- Final drop's miss partition (r15): setup -19.0 ps, `fil_data` outputs
  -22.8 ps, the port skew of its AXI read data registers (79.0 ps
  against 66.65 ps, traced in r16 to a detoured clock net) and clock
  slew at one pin (65.8 ps at TT, a register 40 um from its buffer).
- Final drop's top (r17): built from synthesis with the base r17 top's
  pins (`frozen` passes) and through the ECO stage. It meets setup
  (+2.2 ps; -10.7 ps before the stage, -7.7 ps in r16), hold (+2.7 ps
  at FF) and its clock checks, and misses slew at three scan outputs
  (407.6 ps at `scan_out[4]`). Flat timing passes functional hold and
  every partition pin's slew, and misses core skew (108.1 ps at SS,
  125.9 ps in r16), shift-mode hold on `scan_in[2]` (-45.9 ps at SS),
  which the miss partition's early AXI registers cause, and the
  partitions' own setup and AXI skew. LVS, IR drop and power pass.
- Both r17 tops pass the scan shift of all 24 chains and the target
  checks (`make scan-ptc_top`, `make targets-ptc_top` and their `_quota`
  forms).

Every miss stands in `signoff/pending` with its figure. The RTL is
frozen (see "RTL freeze" in `doc/plan.rst`): a later change needs a
reason from a report, a review or a failing test, named in its commit.
The final drop (per-class quota) is specified in `doc/interface.rst`
and kept as patches in `eco/quota` (`make eco-quota`). Earlier runs
and their decisions are in `runs/`.

## Targets and measured results

Runs r4 (`runs/r4_bank_outline.rst`, `runs/r4_miss.rst`), r5
(`runs/r5_miss_quota_top.rst`, `runs/r5_bank_eco.rst`) and r6/r7
(`runs/r6_top_clock_quota.rst`) made the layout figures: the bank at
58 x 175 um at 0e8c1bc (r4), the miss partition routed, finished and
run through sign-off at 93a900b (r5), and the top rebuilt on those two
at d6c35fe (r7), then again on the bank's ECO views (r9) and through its
own ECO stage at e0ae008 (r10, `runs/r10_skew_quota_top.rst`). Run
r15 (`runs/r15_both_revisions.rst`) built both revisions again at
648c757; its top figures are of the base top before its ECO stage and
of the final drop's judging build. Run r17
(`runs/r17_dispatch_gates.rst`) built both tops again at 549a3e3 and
ran their ECO stages (the drop's from 9617966). Flat timing last ran in
r17 on the final netlists with each copy's SPEF (`scripts/flat_timing`),
in both modes. Rows not
measured again still give r3's figures. Macro paths rest on
typical-only macro models, so every timing figure is an estimate. Nothing is signed off: "met" below means that the figure
meets the target where it was measured, not more.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Clock, core | 1.0 GHz | setup WNS at SS in sign-off: top -6.9 ps on one slot data input after its two ECO passes (r17; +5.3 ps in r16); bank met, +5.1 ps after its two ECO passes (r15, as in r12c); miss partition -26.1 ps (18 endpoints, the table's pick of the next entry to answer) and -27.8 ps on the `fil_data` outputs after its rebuild on its frozen pins (r14; -25.0 ps in r5); flat -26.1 ps, the miss partition's own path (r17 top after its ECO stage) | r17: 549a3e3; r15: 648c757; r14: 60bdc9d (miss); r12c: 6bc4058; r5: 93a900b | open (top, miss partition) |
| Clock, core, final drop | 1.0 GHz | setup at SS: top +2.2 ps after its two ECO passes (r17; -10.7 ps before them, -7.7 ps in r16), bank -32.7 ps at the compare mask's select after detailed route (r15; a third ECO made it -53.6 ps in r16), miss partition -19.0 ps (as in the base) and -22.8 ps on `fil_data` outputs (r15); hold: top +2.7 ps at FF (r17), bank met (+6.9 ps, r15), miss partition met (r15); flat at r17: setup -29.5 ps (the bank's own), functional hold +5.1 ps at SS and +2.7 ps at FF, shift hold -45.9 ps at SS and -40.1 ps at FF on `scan_in[2]`, skew 108.1 ps at SS | r17: 9617966; r15: 648c757 | open |
| Clock, AXI | 750 MHz | no AXI miss in the miss partition's or the top's sign-off; no AXI path in the bank | r3 | met |
| Hold at SS and FF | no violation | sign-off: top -0.02 ps at FF on one scan hop after its two ECO passes (r17; +4.4 ps in r16), bank met with the input minimums derived from flat timing (+9.1 ps after its two ECO passes, r15 and r12c), miss partition met, +5.3 ps at FF, after its rebuild with the 400 ps input budget from the top zone (r14); flat with the r17 top after its ECO stage: functional +20.1 ps at SS and +4.2 ps at FF, shift +14.3 ps at SS and -0.02 ps at FF on the same scan hop | r17: 549a3e3; r15: 648c757; r14: 60bdc9d (miss); r12c: 6bc4058 | open (top, by 0.02 ps) |
| Hit throughput | 2,000 results per 1,000 cycles | 2,000 | bench `test=workload`, bank sign-off at 6bc4058 (r12c; first at 665850e) | met |
| Hit latency | at most 12 cycles | 8 cycles on the hit-only workload; 8 cycles for 40 lone hits on one lane while the other lane misses on a new block in every cycle; 8 cycles for 30 lone hits, each sent in the cycle after the other lane's INV or REG_WRITE while that lane misses, with one configuration unit in four followed at once by a second (9 in r16's runs, where a fill op took the other slot) | bench `test=workload` followed by `hit_latency` at seed 12 (top function run of r17 on the bench of 7e1d7b5 and the RTL of 8300b9a), and `test=hit_latency` at seeds 13 and 14 | met in RTL simulation |
| Coverage | 90% of lines and branches | lines / branches: bank 100% / 100%, miss 99.7% / 98.6%, top 99.8% / 99.1% (r17, with configuration units sent in pairs, which reach the lane queue head's step over two taken entries); final drop: bank 100% / 100%, miss 100% / 99.2%, top 100% / 99.4% (r17) | bank: sign-off at 6bc4058 (r12c); miss: CI trial at 8e49b0a; top: function runs of r17 on the RTL of 8300b9a, both revisions; final drop: function runs at c14c387 (bank) and 9803fee (miss), r8 | met |
| Mutants | 26 of 30, and 14 of 20 in control | base, all / control: bank 93.3% / 90% (r15 sign-off run), miss 96.7% / 95%, top 93.3% / 95% (r17 function run on the RTL of 8300b9a, three survivors listed below; 96.7% / 95% at d311b3b); final drop: bank 93.3% / 90% (r15 sign-off run) with its bank-alone bench of the quota flags, which counts as an extra bench and so not at a release (83.3% / 90% without it, and its five survivors cannot be seen at the ports, r10), miss 100% / 95%, top 90% / 95% (r17 function run with the bench of 7e1d7b5, survivors as in the base and one bank term of the drop) | base: bank r15 sign-off at 648c757, miss `signoff run --only coverage,mutants` at 515ab15, top `signoff run --only lock,design,bench,coverage,mutants` on the RTL of 8300b9a (r17); final drop: bank r15 sign-off, function runs at 9803fee (miss, r8) and on the RTL of 8300b9a (top, r17); the drop's bank without its extra bench at a6dd505, r10 | base met, with survivors listed below; final drop met, the bank's except at a release |
| Cells | about 108,000 placed | bank 12,111 at 58 um (r4); miss 42,183 (r5) and top 18,192 (r3); with four r4 banks about 108,800, tap and fill left out | r5: 93a900b; r4: 0e8c1bc; r3: b491cb1 | estimate, not measured on one build |
| Macros | 29 | 29 (16 + 9 + 4) | r2 | met |
| Utilization (ours) | bank 55%, miss 53% at the final drop | final drop: bank 54.6% at 58 x 175 um, miss 49.3% at 89.2 x 175 um; base: bank 44.2%, miss 48.4% (r5) (`make targets-LEVEL` on the r15 final databases) | r15: 648c757; r5: 93a900b | open: the miss partition's frozen outline leaves it at 49.3% |
| SLVT share | at most 28% | top 4.8% and final drop's top 6.2% (r17); bank 7.9%, final drop's bank 5.4% and miss partition 7.8% (r15); miss 8.2% | r17: 549a3e3, 9617966; r15: 648c757; r5: 93a900b | met |
| Top channels | at most 12 um | gaps 11.984 um, north and south 12.000 um (`make targets-ptc_top`) | r7: d6c35fe | met |
| Clock insertion | at most 595 ps | 524.8 ps at SS (flat, r17 top after its two ECO passes with the r15 bank's ECO database and the r14 miss partition, latest in `u_miss`); final drop 569.6 ps (r17 after its ECO stage, latest in `u_bank3`) | r17: 549a3e3, 9617966 | met |
| Clock skew | at most 100 ps | 136.1 ps at SS and 111.3 ps at FF (flat, r17 top after its two ECO passes, with the r15 bank's ECO database and the r14 miss partition): the earliest register, `u_completion1.g_valid[155]`, hangs below a clock cell that the ECO stage could not delay for lack of setup room (97.3 ps at SS in r16). Final drop: 108.1 ps at SS and 109.9 ps at FF (r17 after its ECO stage, whose clock floor is 470 ps; 125.9 ps in r16), and 124.3 ps on the AXI clock inside the drop's miss partition | r17: 549a3e3, 9617966; r16: 76a1d1d | open |
| DRC, LVS | clean | top: LVS passes (r17 after its two ECO passes, with the r15 bank's ECO GDS and the r14 miss partition's; r16 and r13 before); no judged DRC marker on the 168 of 840 windows that the deck ran on (r10 after its ECO stage); bank (r15 and r12c, after its two ECO passes) and miss partition (r14, built again on its frozen pins; r5 before) clean in their own sign-off; the top's LVS passes again with the r12c bank's GDS merged in. Final drop: bank DRC and LVS clean (r15), miss partition LVS clean (r8), top LVS clean (r17 after its ECO stage) and DRC clean (r10, built again from synthesis on the final views) | r17: 549a3e3 (top); r16: 76a1d1d; r14: 60bdc9d (miss); r13: 0e85db8; r12c: 6bc4058; r10: e0ae008; r8: 03e0579, d78aba9; r5: 93a900b | met where run |
| Static IR drop | 1.0% partitions, 2.0% top | top 1.86% on VDD and 1.73% on VSS in sign-off, worst over `u_miss`, on the r17 top after its two ECO passes, 1.86% and 1.73% on the final drop's r17 top, as on the r13 and r10 tops (each partition counted at its own sign-off power; 2.66% and 2.47% in r3) | r17: 549a3e3; r13: 0e85db8; r10: e0ae008; r7: d6c35fe | met, an estimate (partition and macro power from their stated figures) |
| Outline (die area goals) | bank at most 9,600 um2, miss 15,620, top 80,700 | bank 10,150 (58 x 175 um, r4); miss 15,610 (89.2 x 175 um); top 83,208 (418.2 x 198.97 um, r7). The final drop's bank and top keep the base's outline, pins and pin order (`frozen` passes, r8, and r10 for the drop's rebuilt top); the drop's miss partition has 445 pin boxes 1 nm wider than the base's (r8, fixed in the flow at d78aba9, not yet placed again) | r8: 03e0579, d78aba9; r7: d6c35fe; r6: f6fc1ae; r4: 0e8c1bc | bank and top open, miss met |
| Scan shift | every chain | top 24 chains across the hierarchy, 4,734 shifts each, on both revisions' r17 tops after their ECO stages, with the bank's and miss partition's final netlists of each revision; bank 4 chains, 1,066 shifts each, on its r15 ECO netlist and on the final drop's r15 netlist; the final drop's miss partition 5 chains, 3,426 shifts each (r15); miss partition 5 chains (r5): all pass | r17: 549a3e3, 9617966; r15: 648c757; r5: 93a900b | met on those databases |

## Layout

| Level | Picture |
|---|---|
| `ptc_bank` | <img src="doc/images/ptc_bank_routed.png" width="120"> (routed and finished on the frozen pins, r12 at 83858a4, 58 x 175 um, before its ECO stage) |
| `ptc_bank`, ECO stage | <img src="doc/images/ptc_bank_eco_routed.png" width="120"> (after the two passes of `make eco-ptc_bank`, r15 at 648c757: SIGNOFF OPEN, only the die area goal open) |
| `ptc_bank`, final drop | <img src="doc/images/ptc_bank_quota_routed.png" width="120"> (built again from synthesis on the base's pins, routed and finished in r15 at 648c757, without an ECO stage) |
| `ptc_miss` | <img src="doc/images/ptc_miss_routed.png" width="150"> (routed and finished on its frozen pins in r14 at 60bdc9d) |
| `ptc_top` | <img src="doc/images/ptc_top_routed.png" width="450"> (built again from synthesis on the r12c bank's views and the r5 miss partition's, after the two passes of its ECO stage, r13 at 0e85db8) |
| `ptc_top`, r17 | <img src="doc/images/ptc_top_r17_routed.png" width="450"> (built through make from synthesis at 549a3e3, on the r15 bank's ECO views and the r14 miss partition, after the two passes of its ECO stage) |
| `ptc_top`, r15 | <img src="doc/images/ptc_top_r15_routed.png" width="450"> (built through make on the r15 bank's ECO views and the r14 miss partition, routed and finished at 648c757, before its ECO stage) |
| `ptc_miss`, final drop | <img src="doc/images/ptc_miss_quota_routed.png" width="150"> (built again from synthesis on the base's pins, routed and finished in r15 at 648c757) |
| `ptc_top`, final drop, r17 | <img src="doc/images/ptc_top_quota_r17_routed.png" width="450"> (built from synthesis at 549a3e3 with the base r17 top's pins, on the drop's bank's and miss partition's final databases, after the two passes of its ECO stage at 9617966) |
| `ptc_top`, final drop | <img src="doc/images/ptc_top_quota_routed.png" width="450"> (r15 judging build at 648c757: built from synthesis on the drop's bank's final views and its miss partition's global-route views, routed, then finished on the final views) |

## Tools

Required, all on this machine's PATH:

- `signoff` (version 1.6d), the project's sign-off command. Nothing in
  this repository copies, wraps or tests its checks.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform,
  OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13.
- `rumur` (Debian package) for `make model`, and SymbiYosys with
  yices for `make proofs`, both outside CI.

## Use

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every
level, the four-state reset check, the bank's flow through global
placement with its checks, the floorplan check, and `signoff run
--early` at every level. On a clean checkout with an empty HOME it took 12.4 minutes at
commit ea8ab63 and 19.0 minutes at commit 221c0c3 on an idle machine,
and 37.5 minutes at commit 8e49b0a at low priority beside two detailed
routes, and 51.8 minutes at commit 167e61d on three cores at low priority
beside a detailed route, and 24.2 minutes at commit 0e8c1bc beside a
bank sign-off run, 26.6 minutes at commit 4eb1abe beside test
runs, 36.7 minutes at commit f4f0abe beside a sign-off run and a
detailed route on eight threads, 76.6 minutes at commit 72083e7
beside three detailed routes and the top's sign-off run, and 29.2
minutes at commit c78c4b2 beside a scan simulation, 31.0 minutes at
commit 854c81d beside two detailed routes, and 16.3 minutes at commit
9194eb8 on an idle machine, 34.8 minutes at commit d311b3b beside
two detailed routes and two sign-off runs, and 34.6 minutes at commit
c4fcea3 beside two detailed routes and a function run, and 17.4 minutes
at commit 9617966 beside the final drop's ECO stage. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level of both revisions to GDS, ECO stages included, then `signoff run` and the own checks on each level of each revision, with a verdict each under `build/verdicts`. The final drop's checks are named with `_quota` (`signoff-ptc_bank_quota`, `flat-slow_quota`) |
| `make picture-LEVEL` | the layout picture of a final database; `PICTURE_STAGE=5_1_grt` with the flow's `run` target gives one of an earlier stage |
| `make finish-LEVEL` | one partition to GDS; the top with `make BLOCK_VIEW_STAGE=6_final finish-ptc_top` |
| `make BLOCK_VIEW_STAGE=6_final VIEW_STAGE_ptc_miss=5_1_grt route-ptc_top`, then `make top-final-views` | the top routed against a partition's global-route views while that partition is in detailed route, then finished and merged on the final views; for judging only: the top's database keeps the partition masters that its floorplan read, so the final drop's top routed this way had LVS shorts at the miss partition's pins (r8, and again in r9 when placed and routed anew from that floorplan) |
| `make views` | every level's hand-off views of both revisions under `build/views`: GDS, LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and the SDC of each mode |
| `make eco-LEVEL` | the ECO stage on a level's final database (variant `base_eco`, or `quota_eco` with `FLOW_VARIANT=quota`; the bank's and the top's run twice, through `base_eco1`); `make signoff` runs it on the base's bank and top and on the final drop's top, whose sign-off, flat timing, scan, target checks and views then read the ECO database. The miss partition's ECO and the final drop's bank ECO were tried in r9, r13 and r16 and are not handed off |
| `make function-quota` | the final drop's function checks at every level, outside CI |
| `make scan-LEVEL` | scan shift simulation of every chain of a level (`scripts/scan_shift`) |
| `make targets-LEVEL` | own target checks on the database that sign-off reads (`targets-LEVEL_quota` for the final drop): SLVT share, utilization, outline, pin sides, channels, routing layers |
| `make budget-slow`, `budget-fast` | the earliest data arrival at each partition input in flat timing, from the partition's register mean, from which the partitions' minimum input delays are derived |
| `make flat-slow`, `flat-fast`, `flat-slow-shift`, `flat-fast-shift` | flat timing in functional and shift mode with every level's netlist and each copy's SPEF, with clock insertion and skew across the hierarchy, and slew and load at the partitions' pins. Each mode leaves untimed the scan mux input that it does not use (SI in functional mode, D in shift mode), once every SE pin reads the mode's value (`doc/constraints.rst`) |
| `make model` | Murphi models of the protocol (about 5 minutes) |
| `make proofs` | equivalence proofs of mutant survivors in their context (SymbiYosys with yices), each with its expected verdict; an undecided proof fails |
| `make eco-quota` | the final drop's sources in `build/eco/quota`, patched from `eco/quota` |
| `make timing-LEVEL` | placement and placed timing of a level |
| `make check-floorplan-LEVEL` | the floorplan and scan check on a placed level |

The own checks are the project's scripts for what `signoff` does not
measure, and each was shown failing on a bad input
(`make -f scripts/targets.mk targets-cases` for the target checks).

`build/` is expected to be a link to a folder outside the checkout.

A stage is rebuilt when the content of its inputs changes, not their
dates. Each stage of a level keeps a stamp in
`build/flow/LEVEL/stamps/base/STAGE.sha256`. It holds the SHA-256 of the
level's `config.mk` and `flow/common/common.mk`, of the files that the
stage reads (RTL and SDC for synthesis, the stage's hooks and the
scripts they source, the partitions' views for the top) and of the
stage's results. It also holds the ORFS command line, the variables
given on make's command line or set in the environment for ORFS, and the
hash of the previous stage's stamp. Before ORFS is called, the results
of a stage whose stamp still matches are dated after their inputs, so a
fresh clone or a touched file reruns nothing. A changed input or result,
or a missing or unreadable stamp, reruns that stage and every later one.
`FLOW_WORK=DIR` puts the results and stamps in another folder.

## Documents

- `doc/plan.rst`: the implementation plan (specification, floorplan, clocking)
- `doc/interface.rst`: ports, registers and behaviour at the ports
- `doc/partitions.rst`: buses between the levels
- `doc/constraints.rst`: port budgets and exceptions
- `doc/protocol_model.rst`: the Murphi models and what they found
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: notes for chip integration
- `runs/`: run table and records

## Open items

Each miss of a sign-off run stands in `signoff/pending` with its figure
and cause. What is open:

- The bank's outline (run r4): at 54.8 um, the outline of the final
  drop's 55%, no macro arrangement tried made global route converge, so
  the bank is frozen at 58 x 175 um. The top's die grows from the goal's
  405.4 um to 418.2 um.
- The bank's sign-off. Up to r8 setup stood on the tag clock-gate
  enables. In r11 the victim's tag is written a cycle after FILL_ALLOC,
  and the worst paths moved to the INV compare into the slot state
  (-58.7 ps on the r11b rebuild, which keeps the r4 pins exactly from
  `flow/ptc_bank/frozen_pins.txt`). In r12 the victim's valid bit is
  cleared with its tag write, the victim choice reads registers only,
  and a slot-1 op checks the slot-0 INV against its key beside the tag
  compare. The routed database then read -46.2 ps on `slot_filling`,
  through the INV flag's select of the compare mask, and the ECO stage's
  repair closed it. One ECO pass left hold at the macros' write data at
  -7.4 ps, because a leaf copy on the register tree's trunk net moved
  the macro clocks 20 ps later once routed, which the pass cannot see.
  The bank's ECO stage now runs twice with a 10 ps hold margin, and the
  whole sign-off run on it (r12c) passes every check but the die area
  goal: setup +5.1 ps, hold +9.1 ps, clock and signal slew, DRC, LVS,
  IR, gatesim, bench, coverage and mutants. Its minimum input delays
  come from flat timing (`make budget-fast`, `make budget-slow`,
  `doc/constraints.rst`).
- The miss partition (r5): setup -15.1 ps into the waiter register
  file's read address (an estimate), -25.0 ps on the `fil_data`
  outputs, and hold -12.7 ps at FF on the staging inputs. The input
  budget counts from the early clock of a register at the mean, with
  5% OCV on it and on the capture register's late clock, so the short
  input paths need about 16 ps more at FF, while their setup slack at SS
  is 10 to 35 ps and a delay cell adds twice as much at SS. Hold repair
  and the ECO's delay buffers cannot fit (r9); wire between the input
  buffer and the register, or less insertion delay, is the next attempt.
  The ECO trial on this database was stopped in detailed route (r9).
  In r13 the partition was built again with a register for its AR
  queue's head, 400 ps instead of 820 ps on the inputs from the adjacent
  top zone (derived in `doc/constraints.rst` from the 203 ps that flat
  timing measured), and its fill bus registers pulled to their pins.
  Global route then read setup +0.3 ps and hold +10.0 ps after the
  repair, but the pin placer had moved 927 of the 1,052 pins from those
  that the top and the final drop were built on, so the run was stopped
  in detailed route (18 markers). The base now places every pin of the
  partition from r5's boxes (`flow/ptc_miss/frozen_pins.txt`). Built
  again on those pins in r14, its sign-off run passes 27 checks, hold
  among them (+5.3 ps at FF), and fails setup by 26.1 ps (18 endpoints)
  and the `fil_data` outputs by 27.8 ps (118 endpoints).
- The top (r17, built through `make` from synthesis at 549a3e3, on the
  r15 bank's ECO views and the r14 miss partition, then through its two
  ECO passes). It misses setup by 6.9 ps on one slot data input, where
  the grant still selects the data, hold by 0.02 ps at FF on one scan
  hop, and slew at three scan outputs, whose port pins stand within
  36 nm of each other and whose port buffers placement put 33 um away;
  the ECO stage splits nets to cell pins only. Flat skew is 136.1 ps at
  SS, since the ECO stage could not delay the clock cell above
  `u_completion1.g_valid[155]`. LVS, IR drop and power pass, and so do
  the scan shift and target checks. DRC and the whole sign-off run were
  not run on it.
  Open also are `levels` (the miss partition fails setup and the bank is
  open on its die area goal), the die area goal, and flat setup, which
  is the miss partition's own path.
- The final drop: the bank and the miss partition were built again
  from synthesis on the base's pins in r15, the top in r17. The bank's
  sign-off run passes every check but setup (-32.7 ps at its compare
  mask's select), slew on two pins (325.2 ps) and the die area goal;
  three ECO trials of it lost setup (r9, r13, r16). The miss partition
  misses setup by 19.0 ps and 22.8 ps on the same paths as the base, the
  port skew of its AXI read data registers (79.0 ps against 66.65 ps)
  and clock slew at one pin (65.8 ps). Both clock misses were traced in
  r16 to clock wire that the tree step's estimate did not see (a leaf
  net detoured to 188 um, and a register 40 um from its tree buffer);
  the fixes are not yet run. Its early AXI registers also set the
  reference of the top's AXI scan input in flat timing, where
  `scan_in[2]` misses hold in shift mode by 45.9 ps. The top (r17) keeps
  the base's pins, runs the ECO stage and meets setup (+2.2 ps) and hold,
  and misses slew at three scan outputs and flat skew (108.1 ps at SS).
  The drop's bank passes its mutant bars only with its bank-alone bench
  of the quota flags, which does not count at a release, since the flags
  reach no port and its five survivors cannot be seen at the ports (r10).
- The drop's top copies its pins from the base top's placed database,
  which the stage stamps do not hash, so only `make signoff`'s order (the
  base first) keeps the pins equal (r16 record).
- Mutant survivors of the base (`make proofs`, `tests/cases/directed.rst`):
  - proved equivalent in context: the bank's `in1_valid` stuck at 1,
    the pseudo-LRU exclusion term, the fill-write valid reset, the fetch
    path's synchroniser clear (assuming the handshake's power-up state)
    and `frq_op[2]`. The fill-write valid proof assumes that a lookup
    never hits two slots, which `bank_single_hit` proves in 14 s for a
    free pair of slots. All eleven runs of `make proofs` end with their
    expected verdicts (`make -j4 proofs` in 46 min at d95c275, r11). With
    the victim's valid bit cleared a cycle after FILL_ALLOC (r12), the
    seven bank proofs pass again, the fill-write valid proof in 6 min,
    and `make -j4 proofs` ends all eleven with their expected verdicts
    in 9 min at 10aa611;
  - not seen at the ports (r11, again in r12): the bank's tag gate of one
    slot clocked from the inverted beat-gate clock, which writes that
    slot's tag half a cycle early, in the cycle after FILL_ALLOC, from
    the install key register that is already stable, while lookups in
    that cycle are kept off the victim;
  - killed by a new test (r11): the inverted compare of an INV against
    the install key register, by the step that sweeps an INV of another
    key across an install in both dispatch slots;
  - killed by a new test: the miss partition's `g_entry[46].key[26]`;
  - killed by a new test (r15): two cuts of the dispatch arbiter's
    order, the barrier bit at position 0 when lane 1 alone leaves and
    bit 4 of the lane order when both lanes leave a long order. The
    step "hold edges timed by R" sets the rise and fall of the miss
    partition's hold from the ports by holding back R data, and with
    either cut a lookup passes an older INV and returns the old entry
    (`tests/cases/directed.rst`);
  - killed by a new test (r17): the order update's cut `i >= cut` in
    `order_pop_both` (both lanes leave), by configuration units sent in
    pairs in the fresh-miss stimulus of `hit_latency`;
  - surviving on the r16 dispatch rule (function run of r17 on the RTL
    of 8300b9a): the order update's cut `i >= cut` in `order_pop1`
    (lane 1 leaves alone), the top's answer-blocking term, and the
    fetch path's synchroniser clear, which is proved equivalent in
    context (above). The r15 step no
    longer reaches the cut, because a barrier now leaves ahead of
    its lane's waiting head. A new step, both lanes taking one bank in
    turns beside an INV (`queues`), fails with the `order_pop1` cut
    applied to every position by hand, but the mutant check's cut, made
    in the synthesized logic, still passes it. The answer-blocking
    term, applied by hand at c5ecb8f and again in r16, passes all twelve
    bench runs and cannot be seen at the ports under the specification:
    it only holds back fetched answers while a lane sends INV_MASK beats
    back to back, at most until that lane has 256 beats outstanding, and
    the specification sets no latency for a fetched result. One
    free-list node of the miss partition matters only with 126 waiter
    records in use, while `mst_hold` keeps at least 8 of the 127 free
    (10 at the bench's deepest use).
- The Murphi models were written alongside the first bank and miss RTL,
  not ahead of it.
