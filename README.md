# Yecla-PTC

Yecla-PTC is the route-lookup prefix cache of a DPU. It caches hot
blocks of the host forwarding table (256 leaf-pushed 16-bit results
under one VRF and /16 root), answers two lookup lanes per cycle, and
fetches missing blocks over a 256-bit AXI read port. It is implemented
in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and our own Tcl hooks, in
three levels: `ptc_top`, four placed copies of `ptc_bank`, and
`ptc_miss`, with 29 SRAM macros.

<img src="doc/images/ptc_top_routed.png" width="450" alt="ptc_top routed (run r3)">

**Status: not signed off.** Every level has been routed, with GDS, and
`signoff run` has run whole at each level: the top in run r3, the bank
at its new 58 x 175 um outline in run r4, and the miss partition in run
r5. Their misses stand in `signoff/pending` with their figures. The top
has not yet been rebuilt on the 58 um bank and the r5 miss partition;
run r5 took a top trial on the 58 um bank's views to global route. The
RTL is frozen (see "RTL freeze" in `doc/plan.rst`): a later change needs
a reason from a report, a review or a failing test, named in its
commit. The final drop (per-class quota) is specified in
`doc/interface.rst` and kept as patches in `eco/quota` (`make
eco-quota`); it is not signed off at any level.

## Targets and measured results

Runs r3 (`runs/r3_top_clock_trunk.rst`), r4
(`runs/r4_bank_outline.rst`, `runs/r4_miss.rst`) and r5
(`runs/r5_miss_quota_top.rst`, `runs/r5_bank_eco.rst`) made the layout
figures: the miss partition routed, finished and run through sign-off at 93a900b
(r5), the top at 167e61d with its nets renamed at
b491cb1 (r3, on r2's 62 um banks), and the bank at 58 x 175 um at
0e8c1bc (r4). Flat timing ran in r3 on the three final netlists of that
run with each copy's SPEF (`make flat-slow`, `make flat-fast`). Macro
paths rest on typical-only macro models, so every timing figure is an
estimate. Nothing is signed off: "met" below means that the figure
meets the target where it was measured, not more.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Clock, core | 1.0 GHz | setup WNS at SS in sign-off: bank -72 ps (tag clock-gate enables), miss partition -15.1 ps (an estimate: waiter register file's read address) and -25.0 ps on the `fil_data` outputs, top -9.5 ps; flat -34.2 ps (r3) | r5: 93a900b; r4: 0e8c1bc; r3: b491cb1 | open |
| Clock, AXI | 750 MHz | no AXI miss in the miss partition's or the top's sign-off; no AXI path in the bank | r3 | met |
| Hold at SS and FF | no violation | sign-off at FF: bank -27 ps (dispatch inputs), miss partition -12.7 ps (staging inputs), top -8.2 ps; flat at FF -10.0 ps (51 endpoints into the miss partition's staging inputs, r3) | r5: 93a900b; r4: 0e8c1bc; r3: b491cb1 | open |
| Hit throughput | 2,000 results per 1,000 cycles | 2,000 | bench `test=workload`, bank sign-off at 665850e | met |
| Hit latency | at most 12 cycles | 8 cycles | bench `test=workload`, bank sign-off at 665850e | met |
| Coverage | 90% of lines and branches | lines / branches: bank 100% / 100%, miss 99.7% / 98.6%, top 99.8% / 98.9% | CI trial at 8e49b0a | met |
| Mutants | 26 of 30, and 14 of 20 in control | all / control: bank 96.7% / 90%, miss 96.7% / 95%, top 96.7% / 90% | `signoff run --only coverage,mutants` at 515ab15 | met, with survivors listed below |
| Cells | about 108,000 placed | bank 12,111 at 58 um (r4); miss 42,183 (r5) and top 18,192 (r3); with four r4 banks about 108,800, tap and fill left out | r5: 93a900b; r4: 0e8c1bc; r3: b491cb1 | estimate, not measured on one build |
| Macros | 29 | 29 (16 + 9 + 4) | r2 | met |
| Utilization (ours) | bank 55%, miss 53% at the final drop | bank 44.0% at 58 x 175 um (base, final database) and 53.8% for the final drop's bank there (global route, `r5_quota`); miss 48.4% at 89.2 x 175 um (base, final database, r5) | r5: 4f399e7, 93a900b; r4: 0e8c1bc | open: the final drop is not routed |
| SLVT share | at most 28% | bank 10.1%, miss 8.2%, top 10.3% | r5: 93a900b; r4: 0e8c1bc; r3: b491cb1 | met |
| Top channels | at most 12 um | gaps 11.968 to 11.984 um, north and south 12.000 um | r3: b491cb1 | met |
| Clock insertion | at most 595 ps | 638.0 ps at SS (flat): far-group top registers at 638 ps, bank registers up to 612.6 ps, miss up to 600.5 ps; 405.6 ps at FF | r3: b491cb1 | open |
| Clock skew | at most 100 ps | 320.7 ps at SS and 187.3 ps at FF (flat), set by top registers in the channels east of `u_miss`; each partition alone spans at most 54 ps | r3: b491cb1 | open |
| DRC, LVS | clean | bank (r4) and miss partition (r5) clean in sign-off. Top (r3): 12 markers of M6.AUX.3 in the top zone; LVS passes on the top's GDS merged again with the views' via cells renamed (`--only lvs,drc`, DRC not ended) | r5: 93a900b; r4: 0e8c1bc; r3: b491cb1 | open |
| Static IR drop | 1.0% partitions, 2.0% top | bank (r4) and miss partition (r5) pass in sign-off; top 2.66% on VDD and 2.47% on VSS, worst inside `u_miss` (r3) | r5: 93a900b; r4: 0e8c1bc; r3: b491cb1 | top open |
| Outline (die area goals) | bank at most 9,600 um2, miss 15,620, top 80,700 | bank 10,150 (58 x 175 um, r4); miss 15,610 (89.2 x 175 um); top 83,210 for the 418.2 um die that the 58 um banks give (built to global route in the r5 trial only; r3's die was 86,394) | r5: 38bd9f0; r4: 0e8c1bc | bank and top open, miss met |
| Scan shift | every chain | bank 4 chains (r4), miss partition 5 chains (r5), top 24 chains across the hierarchy (r3): all pass | r5: 93a900b; r4: 0e8c1bc; r3: b491cb1 | met |

## Layout

| Level | Picture |
|---|---|
| `ptc_bank` | <img src="doc/images/ptc_bank_routed.png" width="120"> (routed, r4 at 0e8c1bc, 58 x 175 um) |
| `ptc_miss` | <img src="doc/images/ptc_miss_routed.png" width="150"> (routed and finished in r5 at 93a900b) |
| `ptc_top` | <img src="doc/images/ptc_top_routed.png" width="450"> (routed, r3 at b491cb1) |
| `ptc_top`, trial | <img src="doc/images/r5_top_global_route.png" width="450"> (global route, r5 at 38bd9f0, on the 58 um banks) |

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
runs, and 36.7 minutes at commit f4f0abe beside a sign-off run and a
detailed route on eight threads. Other targets:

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
  the bank is frozen at 58 x 175 um. The final drop's bank measures
  53.8% there at global route (r5). The top's die grows from the goal's
  405.4 um to 418.2 um.
- The bank's sign-off misses (r4, traced in `runs/r5_bank_eco.rst`):
  - Setup at the tag clock-gate enables (-72 ps) and the slew miss on
    six pins have one cause, a high-fanout net from the INV input
    register that detailed route stretched far beyond its global route
    (105 ps of wire delay).
  - Hold at the dispatch inputs (-27 ps at FF): half the input
    registers' leaves hang one buffer below the others, 38 ps later at
    SS. The port paths have 15 to 29 ps of setup at SS, and a hold
    buffer costs about 1.8 times its FF delay at SS, so ten endpoints
    cannot be mended by buffers. Moving those leaves up broke setup by
    72 ps at `in0_inv`, whose input path decodes the op.
  - Clock slew on two registers 70 um from their leaf buffer.
  - An ECO on the routed database (split nets, copied leaf buffers,
    sizing) could not be routed: the router reroutes every net that has
    a guide over the wires in place, and with the other guides cleared
    it stopped on a pin without access. No scripted ECO stage exists.
- The miss partition (r5): setup -15.1 ps into the waiter register
  file's read address (an estimate), -25.0 ps on the `fil_data`
  outputs, and hold -12.7 ps at FF on the staging inputs, the same port
  budget fault as the bank's.
- The top is not rebuilt on the 58 um bank and the r5 miss partition.
  A trial to global route (r5) has no overflow and repairs the
  `qst_full` nets, but reaches the banks' clock pins at 389 to 397 ps
  and the top's registers between 351.5 and 676.0 ps at SS, so the
  latency budget across the hierarchy (595 ps insertion, 100 ps skew)
  is still to be built. Two far-group clock pins have 354 and 371 ps of
  slew. The top's r3 sign-off misses (`ir` 2.66%, `drc` M6.AUX.3,
  `slack`, `clocks`, `electrical`, `levels`) stand.
- The final drop: the quota rule now lets a class at quota renew its
  blocks (review rows Q2 to Q4), its bench passes all twelve runs, and
  its bank meets setup at global route (r5). Its flow variant
  (`FLOW_VARIANT=quota` with `RTL_ROOT` at the patched copy), routing,
  views, and sign-off runs with `signoff/ptc_bank_quota.toml` and
  `signoff/ptc_miss_quota.toml` (`[frozen]` pins, pin order and outline
  against the base) are not run, except `--only frozen` on the quota
  bank routed in r5, which fails on pins and pin order (the flow placed
  its pins afresh; the outline holds). The top's quota configuration is
  not written: the base top's SDC holds `qst_full` by case analysis.
  The twelve quota runs take 56 s together against the bench's 40 s.
- Mutant survivors (`make proofs`, `tests/cases/directed.rst`):
  - proved equivalent in context: the bank's `in1_valid` stuck at 1 and
    the pseudo-LRU exclusion term;
  - undecided, so `make proofs` fails: the bank's fill-write valid reset
    and the fetch path's synchroniser clear;
  - surviving: the top's answer-blocking term (it only delays a fetched
    result, which the specification does not bound) and one free-list
    node (seen only with 126 waiter records in use);
  - the miss partition's `g_entry[46].key[26]` and `frq_op[2]` mutants.
- The Murphi models were written alongside the first bank and miss RTL,
  not ahead of it.
