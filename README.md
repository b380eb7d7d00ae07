# Yecla-PTC

Yecla-PTC is the route-lookup prefix cache of a DPU. It caches hot
blocks of the host forwarding table (256 leaf-pushed 16-bit results
under one VRF and /16 root), answers two lookup lanes per cycle, and
fetches missing blocks over a 256-bit AXI read port. It is implemented
in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and our own Tcl hooks, in
three levels: `ptc_top`, four placed copies of `ptc_bank`, and
`ptc_miss`, with 29 SRAM macros.

<img src="doc/images/ptc_top_placed.png" width="450" alt="ptc_top placed, partitions as views">

**Status: not signed off.** Every level is placed at 1.0 GHz with scan
flops in. Clock trees, routing, GDS and a whole sign-off run have not
been run yet.

## Targets and measured results

Figures come from run p2 (commit 613f445, `runs/p2_placement.rst`) for
layout, and from `make function` at commit ea8ab63 (the CI run on a
clean checkout) for function, bench and coverage. Macro paths rest on
typical-only macro models, so every timing figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core | 1.0 GHz | placed at 1.0 GHz, WNS at SS: bank -13.2 ps, miss -11.1 ps, top +131.6 ps | p2 |
| Clock, AXI | 750 MHz | constrained; included in the miss and top figures | p2 |
| Hit throughput | 2,000 results per 1,000 cycles | 2,000 | bench `test=workload` |
| Hit latency | at most 12 cycles | 8 cycles | bench `test=workload` |
| Coverage | 90% of lines and branches | bank 100% / 100%, miss 99.7% / 98.5%, top 99.8% / 98.9% | `--only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | bank 96.7% / 95%, miss 93.3% / 95%, top 96.7% / 90% | `--only mutants` |
| Placed cells | about 108,000 | 86,855 logic cells before clock trees and hold repair | p2 |
| Macros | 29 | 29 (16 + 9 + 4) | p2 |
| Utilization (ours) | bank 55%, miss 53% at the final drop | bank 32.2%, miss 48.8% (base) | p2 |
| Outline | about 2:1, long side east-west | die 425 x 199.8 um | p2 |
| Channels | at most 12 um | 12 um gaps, 12.4 um north and south | p2 |
| SLVT share | at most 28% | 8.8% bank, 8.8% miss, 12.6% top | p2 |
| Clock insertion, skew | 595 ps, 100 ps | not run (no clock tree yet) | |
| Hold at FF | no violation | not run | |
| Static IR drop | 3% per rail (1.0% partitions, 2.0% top) | not run | |
| DRC, LVS | clean | not run | |

## Layout

| Level | Placed |
|---|---|
| `ptc_bank` | <img src="doc/images/ptc_bank_placed.png" width="120"> |
| `ptc_miss` | <img src="doc/images/ptc_miss_placed.png" width="150"> |
| `ptc_top` | <img src="doc/images/ptc_top_placed.png" width="450"> |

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
commit ea8ab63. Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi models of the protocol (about 5 minutes) |
| `make timing-ptc_bank`, `timing-ptc_miss`, `timing-ptc_top` | placement and placed timing of a level |
| `make check-floorplan-LEVEL` | the floorplan and scan check on a placed level |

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

Nothing fails in the checks that CI runs, so `signoff/pending` and
`tb/pending` hold no rows yet. What is open:

- Clock trees, hold repair, routing, GDS, hand-off views and a whole
  `signoff run` have not been run at any level. The scan shift
  simulation, flat timing across the hierarchy and the own scripts for
  clock insertion, skew and IR drop are not written yet.
- The placed total is 86,855 logic cells before clock trees and hold
  repair, against about 108,000 planned. The bank is about half the
  plan's 20,000 cells. `MSHR_DEPTH` is at its largest accepted value, 48,
  and nothing was added to reach a size (`runs/p1_first_placement.rst`).
- Outlines are not frozen. `ptc_miss` needs 80 x 175 um, not the plan's
  45 x 175, and the bank sits at 32% in 62 x 175 um, so the bank will be
  narrowed when outlines are sized from the first run with clock trees.
  The die is 425 x 199.8 um now.
- Mutant survivors, although both bars pass at every level: in the
  bank's draw, a pseudo-LRU exclusion term and the fill-write valid
  reset; in the top's draw, a synchroniser clear in the fetch path, one
  answer-blocking term and one free-list node. `tests/cases/directed.rst`
  gives the reasons none of them can be seen at the ports.
- The bench step "install of a cached block dropped in a full bank"
  requires its block to be fetched twice. That holds for this RTL, but
  the specification would also allow a design that merges the second
  miss, which would fail the step's own guard.
- The Murphi models were written alongside the first bank and miss RTL,
  not ahead of it.
- The flow's stages are rebuilt by file date, as ORFS tracks them, not
  by content. After a changed setting, run `make clean-flow-LEVEL`.
