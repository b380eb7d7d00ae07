# Yecla-PTC

Yecla-PTC is the route-lookup prefix cache of a DPU. It caches hot
blocks of the host forwarding table (256 leaf-pushed 16-bit results
under one VRF and /16 root), answers two lookup lanes per cycle, and
fetches missing blocks over a 256-bit AXI read port. It is implemented
in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and our own Tcl hooks, in
three levels: `ptc_top`, four placed copies of `ptc_bank`, and
`ptc_miss`, with 29 SRAM macros.

<img src="doc/images/ptc_bank_routed.png" width="120" alt="ptc_bank routed">

**Status: not signed off.** Run r2 takes every level at the frozen
outlines through clock trees, hold repair, routing and GDS, and runs
`signoff run` whole at each level. Its misses stand in `signoff/pending`
with their figures. The RTL is frozen (see "RTL freeze" in
`doc/plan.rst`): a later change needs a reason from a report, a review
or a failing test, named in its commit.

## Targets and measured results

Run r2 (`runs/r2_frozen_outlines.rst`) made the layout figures: the
bank at commit 665850e (routed, whole sign-off run), the miss partition
at 3923d04 and the top at 20b4413 (both read at global route, neither
signed off). Macro paths rest on typical-only macro models, so every
timing figure is an estimate. Nothing is signed off: "met" below means
that the figure meets the target where it was measured, not more.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Clock, core | 1.0 GHz | setup WNS at SS: bank -26 ps (sign-off), miss partition -5 ps and top -200 ps (global route) | r2: 665850e, 3923d04, 20b4413 | open |
| Clock, AXI | 750 MHz | constrained in the miss partition and the top; no AXI path in the bank; not judged at sign-off | r2 | open |
| Hold at SS and FF | no violation | bank -36 ps at FF on the dispatch inputs (sign-off); miss partition -22 ps and top -152 ps (global route) | r2: 665850e, 3923d04, 20b4413 | open |
| Hit throughput | 2,000 results per 1,000 cycles | 2,000 | bench `test=workload`, bank sign-off at 665850e | met |
| Hit latency | at most 12 cycles | 8 cycles | bench `test=workload`, bank sign-off at 665850e | met |
| Coverage | 90% of lines and branches | lines / branches: bank 100% / 100%, miss 99.7% / 98.6%, top 99.8% / 98.9% | CI trial at 8e49b0a | met |
| Mutants | 26 of 30, and 14 of 20 in control | all / control: bank 96.7% / 90%, miss 93.3% / 95%, top 93.3% / 90% | CI trial at 8e49b0a | met, with survivors listed below |
| Cells | about 108,000 placed | 105,887 after the tree and hold repair: 4 x 11,118 (bank, routed), 42,096 (miss), 19,319 (top, both at global route) | r2: 665850e, 3923d04, 20b4413 | met |
| Macros | 29 | 29 (16 + 9 + 4) | r2 | met |
| Utilization (ours) | bank 55%, miss 53% at the final drop | bank 36.0% at 62 x 175 um, whose outline is set by routing ("RTL freeze" in the plan); miss 48.5% at 89.2 x 175 um (global route) | r2: 665850e, 3923d04 | bank open, miss met |
| SLVT share | at most 28% | bank 8.3% (final), miss 10.0% and top 9.5% (global route) | r2: 665850e, 3923d04, 20b4413 | met |
| Top channels | at most 12 um | gaps 11.968 to 11.984 um, north and south 12.000 um (global route) | r2: 20b4413 | met |
| Clock insertion | at most 595 ps | near 800 ps at SS: partition clock pins at 414 to 534 ps at global route plus about 280 ps in a bank (an estimate); flat timing not run | r2: 20b4413 | open |
| Clock skew | at most 100 ps | not measured: flat timing not run | none | open |
| DRC, LVS | clean | bank clean (sign-off); miss partition and top have no final GDS | r2: 665850e | bank met, others open |
| Static IR drop | 1.0% partitions, 2.0% top | bank passes (sign-off); others not run | r2: 665850e | bank met, others open |
| Scan shift | every chain | bank: 4 chains pass; miss partition and top not run | r2: 665850e | bank met, others open |

## Layout

| Level | Picture |
|---|---|
| `ptc_bank` | <img src="doc/images/ptc_bank_routed.png" width="120"> (routed, r2 at 665850e) |
| `ptc_miss` | <img src="doc/images/ptc_miss_routed.png" width="150"> (routed in r2 at 3923d04, finished in r3) |
| `ptc_top` | <img src="doc/images/ptc_top_global_route.png" width="450"> (global route, r2 at 20b4413) |

## Tools

Required, all on this machine's PATH:

- `signoff` (version 1.6d), the project's sign-off command. Nothing in
  this repository copies, wraps or tests its checks.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform,
  OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13.
- `rumur` (Debian package) for `make model`, which runs outside CI.

## Use

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every
level, the four-state reset check, the bank's flow through global
placement with its checks, the floorplan check, and `signoff run
--early` at every level. On a clean checkout with an empty HOME it took 12.4 minutes at
commit ea8ab63 and 19.0 minutes at commit 221c0c3 on an idle machine,
and 37.5 minutes at commit 8e49b0a at low priority beside two detailed
routes. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level to GDS, then `signoff run` on each level and the own checks, with a verdict each under `build/verdicts` |
| `make picture-LEVEL` | the layout picture of a final database; `PICTURE_STAGE=5_1_grt` with the flow's `run` target gives one of an earlier stage |
| `make finish-LEVEL` | one partition to GDS; the top with `make BLOCK_VIEW_STAGE=6_final finish-ptc_top` |
| `make BLOCK_VIEW_STAGE=6_final VIEW_STAGE_ptc_miss=5_1_grt route-ptc_top`, then `make top-final-views` | the top routed against a partition's global-route views while that partition is in detailed route, then finished and merged on the final views |
| `make views` | the partitions' LEF, Liberty (one corner a session), GDS, SPEF, SDC and netlist for the top, and the top's own |
| `make scan-LEVEL` | scan shift simulation of every chain of a level (`scripts/scan_shift`) |
| `make targets-LEVEL` | own target checks on a final database: SLVT share, utilization, outline, pin sides, channels, routing layers |
| `make flat-slow`, `flat-fast` | flat timing with every level's netlist and each copy's SPEF, with clock insertion and skew across the hierarchy |
| `make model` | Murphi models of the protocol (about 5 minutes) |
| `make timing-LEVEL` | placement and placed timing of a level |
| `make check-floorplan-LEVEL` | the floorplan and scan check on a placed level |

The own checks are the project's scripts for what `signoff` does not
measure, and each was shown failing on a bad input
(`make -f scripts/targets.mk targets-cases` for the target checks).

`build/` is expected to be a link to a folder outside the checkout.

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

- `ptc_miss` and `ptc_top` were not signed off in run r2. The miss
  partition's detailed route ended clean after 3 hours 10 minutes, but
  its finishing steps did not complete. The top's detailed route was
  stopped after its first pass (10,220 violations). Neither has a final
  database, GDS, sign-off run, scan shift or flat-timing result from
  r2, and their figures above come from global route.
- ORFS tracks hook scripts by date, so a changed hook reruns its stage
  and every later one: after a hook edit, a routed partition's
  `make finish-LEVEL` starts global and detailed route again.
- The top was routed against the partitions' global-route views
  (`VIEW_STAGE_LEVEL=5_1_grt`), so its GDS merge and sign-off must
  follow `make top-final-views`, which has not run yet. Whether the partitions' final LEF
  obstructions equal the global-route ones was not compared.
- The top's clock trunk nets are about 100 ps slower with global-route
  parasitics than the tree step estimates, which left -200 ps of setup
  and -152 ps of hold at global route in r2. The top skips the repair
  after global route (`SKIP_INCREMENTAL_REPAIR`), so these stand until
  its trunk is rebuilt with its long nets buffered.
- Clock insertion is near 800 ps at SS, over the 595 ps target: with
  global-route parasitics the partitions' clock pins are reached at 414
  to 534 ps, and a bank adds about 280 ps inside.
- Bank timing at its ports (run r2): setup -26 ps at the tag clock-gate
  enables, and hold -36 ps on the dispatch inputs, whose leaf stands
  about 30 ps after the mean clock arrival. A hold buffer that covers FF
  costs twice its delay at SS, more than the setup slack there.
- Twelve tag-compare pins of the bank have 336 ps of slew against
  320 ps.
- The bank's outline stays at 62 x 175 um, so it runs at 36% against
  the 55% of the final drop (see "RTL freeze" in `doc/plan.rst`).
- Mutant survivors, although both bars pass at every level: in the
  bank's draw, a pseudo-LRU exclusion term, the fill-write valid reset
  and `in1_valid` stuck at 1; in the top's draw, a synchroniser clear in
  the fetch path, one answer-blocking term and one free-list node.
  `tests/cases/directed.rst` gives the reasons none of them can be seen
  at the ports.
- The bench step "install of a cached block dropped in a full bank"
  requires its block to be fetched twice. That holds for this RTL, but
  the specification would also allow a design that merges the second
  miss, which would fail the step's own guard.
- The specification does not bound the acknowledge time after an AXI
  reset alone. The bench allows 1,000 ns.
- The Murphi models were written alongside the first bank and miss RTL,
  not ahead of it.
- The flow's stages are rebuilt by file date, as ORFS tracks them, not
  by content. After a changed setting, run `make clean-flow-LEVEL`.
