# Yecla-PTC

Yecla-PTC is the route-lookup prefix cache of a DPU. It caches hot
blocks of the host forwarding table (256 leaf-pushed 16-bit results
under one VRF and /16 root), answers two lookup lanes per cycle, and
fetches missing blocks over a 256-bit AXI read port. It is implemented
in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and our own Tcl hooks, in
three levels: `ptc_top`, four placed copies of `ptc_bank`, and
`ptc_miss`, with 29 SRAM macros.

<img src="doc/images/ptc_top_routed.png" width="450" alt="ptc_top routed (run r13)">

**Status: not signed off.** In r14 (`runs/r14_dispatch_hold.rst`) the
top's RTL changed: lookups are dispatched while the miss partition holds
the dispatch, and a held lookup that misses is retried from its lane's
retry queue, so a lone hit leaves at *e* + 8 whatever the other lane's
misses do, unless a configuration beat of the other lane waits behind
them (`doc/plan.rst`, design review rows H1 to H11). The top's
constraints now limit the transition at the partitions' pins to 320 ps.
The top was built on both changes only in judging runs by hand, without
its ECO stage: routed on the r14 partitions, its setup (+8.8 ps) and hold
(+9.2 ps) pass in sign-off, no partition input pin exceeds 320 ps, and
three of its own pins do (up to 366.9 ps). Every other top-level layout,
timing and flat figure below is of the r13 top and its previous RTL.
`make signoff` now builds and judges both revisions. Every level of both revisions has been
routed, with GDS. `signoff run` has run whole at each base level: the
bank at its 58 x 175 um outline in run r4, and on its last database in
r12c (SIGNOFF OPEN, only the die area goal open), the
miss partition in run r5, and the top rebuilt on those two in run r7.
The top was built again on the bank's ECO views in r9, and its ECO
stage in r10 closed its own layout and timing checks and the flat skew
(`runs/r10_skew_quota_top.rst`). The final drop's three levels were
routed and run through sign-off's layout checks in r8, and its top was
built again from synthesis in r10, where its layout, timing, DRC and IR
checks pass. In r11 the bank's tag is written a cycle after FILL_ALLOC
(`runs/r11_bank_tag_write.rst`), which took the tag gate enables off the
bank's worst paths, and the bank is built again on its frozen pins. In
r12 (`runs/r12_bank_slot_state.rst`) the victim's valid bit is cleared
with its tag write and the slot state is taken off the key compare, and
the bank's ECO stage runs twice: its whole sign-off run passes every
check but the die area goal (SIGNOFF OPEN). In r13
(`runs/r13_miss_budgets_top.rst`) the top was built again from synthesis
on that bank's views, and its ECO stage now runs twice as well: its
whole sign-off run passes every check but its levels check, which waits
on the miss partition, and the die area goal. Flat timing of it passes
hold and skew but reads -123.0 ps of setup on one chain input of
`u_bank3`, whose 300 um wire the top leaves unbuffered. The miss
partition was built again in r13 with an input budget derived from the
adjacent top zone, a register for its AR queue's head and its fill bus
registers pulled to their pins. Its global route closed setup (+0.3 ps) and hold (+10.0 ps), against -32.0 and -17.4 ps in r5, but its pin placer had moved 927 of its 1,052 pins from those that the top and the final drop were built on, so the run was stopped in detailed route and its pins are now frozen to r5's. The final drop's bank now
writes its tag a cycle later again, which took the class-at-quota
compare off its worst paths. Its sign-off now passes clock slew and every layout check, but setup reads -47.2 ps at the compare mask's select, a net that detailed route stretched, as in the base before its ECO stage; one ECO pass made it -63.4 ps. Their misses stand in
`signoff/pending` with their figures. The RTL is frozen (see "RTL freeze" in `doc/plan.rst`): a
later change needs a reason from a report, a review or a failing test,
named in its commit. The final drop (per-class quota) is specified in
`doc/interface.rst` and kept as patches in `eco/quota` (`make
eco-quota`); it is not signed off at any level (`runs/r8_budgets_quota.rst`).

## Targets and measured results

Runs r4 (`runs/r4_bank_outline.rst`, `runs/r4_miss.rst`), r5
(`runs/r5_miss_quota_top.rst`, `runs/r5_bank_eco.rst`) and r6/r7
(`runs/r6_top_clock_quota.rst`) made the layout figures: the bank at
58 x 175 um at 0e8c1bc (r4), the miss partition routed, finished and
run through sign-off at 93a900b (r5), and the top rebuilt on those two
at d6c35fe (r7), then again on the bank's ECO views (r9) and through its
own ECO stage at e0ae008 (r10, `runs/r10_skew_quota_top.rst`). Flat
timing last ran in r10 on the three final netlists with each copy's
SPEF (`make flat-slow`, `make flat-fast`). Rows not
measured again still give r3's figures. Macro paths rest on
typical-only macro models, so every timing figure is an estimate. Nothing is signed off: "met" below means that the figure
meets the target where it was measured, not more.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Clock, core | 1.0 GHz | setup WNS at SS in sign-off: top met (+22.7 ps after its two ECO passes, r13, built again on the r12c bank's views; +16.7 ps in r10); bank met, +5.1 ps after its two ECO passes (r12c; -58.7 ps in r11b and -46.2 ps in r12 before the ECO stage, on the INV compare into the slot state), miss partition -26.1 ps (18 endpoints, the table's pick of the next entry to answer) and -27.8 ps on the `fil_data` outputs after its rebuild on its frozen pins (r14; -15.1 ps, an estimate, and -25.0 ps in r5); flat -123.0 ps with the r13 top, on `scan_in[17]` into a chain of `u_bank3` in functional mode through an unbuffered top wire, and -15.1 ps on the r5 miss partition's own paths (-15.1 ps with the r10 top and the r12c bank, -58.7 ps with the r11b bank) | r14: 60bdc9d (miss); r13: 0e85db8; r12c: 6bc4058; r11b: 656e65e; r10: e0ae008; r5: 93a900b | open (miss partition; the r14 top's RTL not yet signed off) |
| Clock, core, final drop | 1.0 GHz | setup at SS: top met (+59.2 ps, r10), bank -47.2 ps at the compare mask's select after detailed route (r13, with the tag written a cycle later again; -63.4 ps after one ECO pass; -34.6 ps in r12d at the tag gate enables behind the class-at-quota compare), miss partition -21.5 ps (estimate) and -22.8 ps on `fil_data` outputs; hold: top met (+11.5 ps), bank met (+7.4 ps, r13), miss partition -17.9 ps at TT on its dispatch inputs; flat with the r12d bank: setup -34.6 ps (the bank's own), hold +3.1 ps at FF, skew 154.6 ps at SS | r13: 3daa89c (bank); r10: e0ae008 (top, from synthesis); r8: routed at 078e40e, sign-off at 03e0579 (miss) | open |
| Clock, AXI | 750 MHz | no AXI miss in the miss partition's or the top's sign-off; no AXI path in the bank | r3 | met |
| Hold at SS and FF | no violation | sign-off: top met (+3.0 ps at FF after its two ECO passes, r13; -3.6 ps on 23 scan hops after one pass; +3.1 ps in r10), bank met with the input minimums derived from flat timing (+9.1 ps after its two ECO passes, r12c; -7.4 ps after one pass, r12), miss partition met, +5.3 ps at FF, after its rebuild with the 400 ps input budget from the top zone (r14; -12.7 ps on the staging inputs in r5 and r9); flat met, +3.0 ps at FF and +11.5 ps at SS with the r13 top and the r12c bank | r14: 60bdc9d (miss); r13: 0e85db8; r12c: 6bc4058; r10: e0ae008; r9: d8d22a0; r5: 93a900b | met at each level's last sign-off (miss r14, bank r12c, top r13); the r14 top's RTL only in a judging run (+9.2 ps at FF) |
| Hit throughput | 2,000 results per 1,000 cycles | 2,000 | bench `test=workload`, bank sign-off at 6bc4058 (r12c; first at 665850e) | met |
| Hit latency | at most 12 cycles | 8 cycles on the hit-only workload, and 8 cycles for 40 lone hits on one lane while the other lane misses on a new block in every cycle (525 to 1,148 cycles before lookups were dispatched under the miss partition's hold) | bench `test=workload` followed by `hit_latency`: top function run r14 at d33a523, every level's bench in the CI trial at 5033eca | met in RTL simulation |
| Coverage | 90% of lines and branches | lines / branches: bank 100% / 100%, miss 99.7% / 98.6%, top 99.8% / 99.1% (r14, with the retry queues); final drop: bank 100% / 100%, miss 100% / 99.2%, top 100% / 99.3% | bank: sign-off at 6bc4058 (r12c); miss: CI trial at 8e49b0a; top: function run at d33a523 (r14); final drop: function runs at c14c387 (bank) and 9803fee (miss, top), r8 | met |
| Mutants | 26 of 30, and 14 of 20 in control | base, all / control: bank 93.3% / 90% (r12c sign-off run, as in r11), miss 96.7% / 95%, top 93.3% / 90% (r14; the two arbiter survivors are caught by a step added in r15); final drop: bank 93.3% / 90% at 3daa89c (r13; 96.7% / 90% before, the tag gate's inverted clock now survives) with its bank-alone bench of the quota flags, which counts as an extra bench and so not at a release (83.3% / 90% without it, and its five survivors cannot be seen at the ports, r10), miss 100% / 95%, top 93.3% / 95% | base: bank in its r12c sign-off run at 6bc4058, miss `signoff run --only coverage,mutants` at 515ab15, top in the CI trial at 5033eca (r14); final drop: function runs at c14c387 (bank) and 9803fee (miss, top), r8; the drop's bank without its extra bench at a6dd505, r10 | base met, with survivors listed below; final drop met, the bank's except at a release |
| Cells | about 108,000 placed | bank 12,111 at 58 um (r4); miss 42,183 (r5) and top 18,192 (r3); with four r4 banks about 108,800, tap and fill left out | r5: 93a900b; r4: 0e8c1bc; r3: b491cb1 | estimate, not measured on one build |
| Macros | 29 | 29 (16 + 9 + 4) | r2 | met |
| Utilization (ours) | bank 55%, miss 53% at the final drop | final drop: bank 54.0% at 58 x 175 um (routed on the base's pins, own target script, r6), miss 48.9% at 89.2 x 175 um (global route, r6); base: bank 44.0% (r4), miss 48.4% (r5) | r6: f6fc1ae; r5: 93a900b; r4: 0e8c1bc | open: the miss partition's frozen outline leaves it at 48.9% |
| SLVT share | at most 28% | bank 10.1%, miss 8.2%, top 10.4%; final drop's bank 6.4% | r7: d6c35fe; r6: f6fc1ae; r5: 93a900b; r4: 0e8c1bc | met |
| Top channels | at most 12 um | gaps 11.984 um, north and south 12.000 um (`make targets-ptc_top`) | r7: d6c35fe | met |
| Clock insertion | at most 595 ps | 524.7 ps at SS (flat, r13 top after its two ECO passes with the r12c bank and the r5 miss partition, latest in `u_miss`; 528.6 ps with the r10 top); 559.8 ps with the r11b bank before its ECO stage; final drop 548.4 ps (r10) | r13: 0e85db8; r12c: 6bc4058; r10: e0ae008 | met |
| Clock skew | at most 100 ps | 78.0 ps at SS and 79.7 ps at FF (flat, r13 top after its two ECO passes, which delay the top's clock cells with registers before 452 ps, with the r12c bank and the r5 miss partition; 76.2 and 86.0 ps with the r10 top; 88.5 and 92.1 ps with the r8 bank, 107.4 and 105.3 ps with the r11b bank before its ECO stage). Final drop: 145.1 ps at SS and 130.6 ps at FF (r10; its ECO trial reached 116.9 ps and broke hold) | r13: 0e85db8; r12c: 6bc4058; r10: e0ae008 | base met; final drop open |
| DRC, LVS | clean | top: LVS passes (r13, after its two ECO passes, with the r12c bank's and the r5 miss partition's GDS); no judged DRC marker on the 168 of 840 windows that the deck ran on (r10 after its ECO stage); bank (r12c, after its two ECO passes) and miss partition (r14, built again on its frozen pins; r5 before) clean in their own sign-off; the top's LVS passes again with the r12c bank's GDS merged in. Final drop: bank DRC and LVS clean (r8), miss partition LVS clean (r8), top LVS and DRC clean (r10, built again from synthesis on the final views) | r14: 60bdc9d (miss); r13: 0e85db8; r12c: 6bc4058; r10: e0ae008; r8: 03e0579, d78aba9; r5: 93a900b | met where run |
| Static IR drop | 1.0% partitions, 2.0% top | top 1.86% on VDD and 1.73% on VSS in sign-off, worst over `u_miss`, on the r13 top after its two ECO passes, as on the r10 top and the final drop's r10 top (each partition counted at its own sign-off power; 2.66% and 2.47% in r3) | r13: 0e85db8; r10: e0ae008; r7: d6c35fe | met, an estimate (partition and macro power from their stated figures) |
| Outline (die area goals) | bank at most 9,600 um2, miss 15,620, top 80,700 | bank 10,150 (58 x 175 um, r4); miss 15,610 (89.2 x 175 um); top 83,208 (418.2 x 198.97 um, r7). The final drop's bank and top keep the base's outline, pins and pin order (`frozen` passes, r8, and r10 for the drop's rebuilt top); the drop's miss partition has 445 pin boxes 1 nm wider than the base's (r8, fixed in the flow at d78aba9, not yet placed again) | r8: 03e0579, d78aba9; r7: d6c35fe; r6: f6fc1ae; r4: 0e8c1bc | bank and top open, miss met |
| Scan shift | every chain | top 24 chains across the hierarchy, 3,562 shifts each (r13 top after its two ECO passes, with the r12c bank's ECO netlist and the r5 miss partition), bank 4 chains (r12c ECO netlist), miss partition 5 chains (r5): all pass | r13: 0e85db8; r12c: 6bc4058; r10: e0ae008; r5: 93a900b | met on those databases; not run on the r14 levels |

## Layout

| Level | Picture |
|---|---|
| `ptc_bank` | <img src="doc/images/ptc_bank_routed.png" width="120"> (routed and finished on the frozen pins, r12 at 83858a4, 58 x 175 um, before its ECO stage) |
| `ptc_bank`, ECO stage | <img src="doc/images/ptc_bank_eco_routed.png" width="120"> (r12 database after the two passes of `make eco-ptc_bank`, r12c at 6bc4058: SIGNOFF OPEN, only the die area goal open) |
| `ptc_bank`, final drop | <img src="doc/images/ptc_bank_quota_routed.png" width="120"> (routed and finished again in r13 at 3daa89c, on the base's pins, before an ECO stage) |
| `ptc_miss` | <img src="doc/images/ptc_miss_routed.png" width="150"> (routed and finished on its frozen pins in r14 at 60bdc9d) |
| `ptc_top` | <img src="doc/images/ptc_top_routed.png" width="450"> (built again from synthesis on the r12c bank's views and the r5 miss partition's, after the two passes of its ECO stage, r13 at 0e85db8) |
| `ptc_top`, r14 judging run | <img src="doc/images/ptc_top_r14_judge.png" width="450"> (dispatch under the hold and the 320 ps limit at partition pins, routed and finished by hand at 60bdc9d on the r14 partitions, without an ECO stage) |
| `ptc_miss`, final drop | <img src="doc/images/ptc_miss_quota_routed.png" width="150"> (routed and finished in r8 at 078e40e) |
| `ptc_top`, final drop | <img src="doc/images/ptc_top_quota_routed.png" width="450"> (built again from its synthesis database on the drop's final views, routed and finished in r10 at e0ae008) |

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
9194eb8 on an idle machine. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level of both revisions to GDS, ECO stages included, then `signoff run` and the own checks on each level of each revision, with a verdict each under `build/verdicts`. The final drop's checks are named with `_quota` (`signoff-ptc_bank_quota`, `flat-slow_quota`) |
| `make picture-LEVEL` | the layout picture of a final database; `PICTURE_STAGE=5_1_grt` with the flow's `run` target gives one of an earlier stage |
| `make finish-LEVEL` | one partition to GDS; the top with `make BLOCK_VIEW_STAGE=6_final finish-ptc_top` |
| `make BLOCK_VIEW_STAGE=6_final VIEW_STAGE_ptc_miss=5_1_grt route-ptc_top`, then `make top-final-views` | the top routed against a partition's global-route views while that partition is in detailed route, then finished and merged on the final views; for judging only: the top's database keeps the partition masters that its floorplan read, so the final drop's top routed this way had LVS shorts at the miss partition's pins (r8, and again in r9 when placed and routed anew from that floorplan) |
| `make views` | every level's hand-off views of both revisions under `build/views`: GDS, LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and the SDC of each mode |
| `make eco-LEVEL` | the ECO stage on a level's final database (variant `base_eco`; the bank's and the top's run twice, through `base_eco1`); `make signoff` runs it on the bank and the top, whose sign-off, flat timing, scan, target checks and views then read the ECO database. The miss partition's ECO and the final drop's bank and top ECOs were tried in r9, r10 and r13 and are not handed off |
| `make function-quota` | the final drop's function checks at every level, outside CI |
| `make scan-LEVEL` | scan shift simulation of every chain of a level (`scripts/scan_shift`) |
| `make targets-LEVEL` | own target checks on the database that sign-off reads (`targets-LEVEL_quota` for the final drop): SLVT share, utilization, outline, pin sides, channels, routing layers |
| `make budget-slow`, `budget-fast` | the earliest data arrival at each partition input in flat timing, from the partition's register mean, from which the partitions' minimum input delays are derived |
| `make flat-slow`, `flat-fast` | flat timing with every level's netlist and each copy's SPEF, with clock insertion and skew across the hierarchy, and slew and load at the partitions' pins |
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
- The top (r13, built again from synthesis on the r12c bank's views and
  the r5 miss partition's, then two ECO passes): its whole sign-off run
  passes setup (+22.7 ps), hold (+3.0 ps at FF), clocks,
  macros, LVS, IR (1.86%), gatesim, bench and coverage. Its electrical
  check passed only because the partitions' pins had no transition
  limit: 1,871 of them read above 150 ps, up to 970 ps, against the
  kit's 320 ps. The top's constraints now set that limit, and the check
  stands open in `signoff/pending`. The ECO stage
  delays the top's core-clock gates and buffers whose registers stand
  before 452 ps at SS, where their paths keep room, and its second pass
  repairs the hold that the first pass's route took back (-3.6 ps at FF
  on 23 scan hops). Flat hold (+3.0 ps at FF) and skew (78.0 ps at SS,
  79.7 ps at FF) pass. Open are `levels` (the partitions fail or are
  open), the die area goal, and flat setup: -123.0 ps on `scan_in[17]`
  into a chain of `u_bank3` in functional mode, which the top drives
  through 300 um of unbuffered wire, since the partitions' views carry
  no slew limit and give the pin a fixed setup time, and -15.1 ps on the
  r5 miss partition's own paths.
- The final drop (r8 to r10, `runs/r8_budgets_quota.rst`, `runs/r9_eco_top.rst`, `runs/r10_skew_quota_top.rst`): all three levels
  are routed and finished on the base's pins, and sign-off's layout
  checks ran at each. The bank, routed again in r13 with its tag written
  a cycle later again and its compare mask selected by a register of
  its own, misses setup by 47.2 ps at that select, a net that detailed
  route stretched as in the base before its ECO stage. Hold, clock
  slew, port skew, electrical, frozen pins and outline, DRC, LVS, IR and
  gatesim pass. One pass of the bank's ECO stage made setup -63.4 ps, so
  the drop still hands off its own database. The miss partition's pin boxes
  are 1 nm wider than the base's (the flow now copies them exactly, but
  the partition was not placed again), and it misses setup, hold and
  slew as listed in `signoff/pending`. The top, built again from its
  synthesis database on the final views in r10, passes every layout and
  timing check of sign-off that ran, DRC and IR (1.86%) included, but
  its flat skew is 145.1 ps at SS: its earliest registers stand at 403
  ps against the drop's banks' latest at 548.4 ps. Its ECO trial (r10)
  brought that to 116.9 ps and broke hold on 11 scan hops, and is not
  handed off. The bank's ECO trial (r9) closed hold but lost setup and
  broke slew, and is not handed off. Its miss partition's and
  top's function checks pass (r8). The drop's bank passes its mutant
  bars only with its bank-alone bench of the quota flags, which does not
  count at a release. The main bench cannot check the flags, since the
  design check rejects a bench that reaches inside the design and the
  flags reach no port, and its five survivors cannot be seen at the
  ports (r10), so the bar at a release stays unmet for that bank.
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
  - surviving: the top's answer-blocking term and one free-list node.
    Applied by hand at c5ecb8f, both pass all twelve bench runs, and
    neither can be seen at the ports under the specification. The term
    only holds back fetched answers while a lane sends INV_MASK beats
    back to back, at most until that lane has 256 beats outstanding, and
    the specification sets no latency for a fetched result. The node
    matters only with 126 waiter records in use, while `mst_hold` keeps
    at least 8 of the 127 free (10 at the bench's deepest use).
- The Murphi models were written alongside the first bank and miss RTL,
  not ahead of it.
