# SpGEMM engine

The SpGEMM engine multiplies tile-sparse BF16 matrices with FP32 accumulation, C = A x B, on 16x16 tiles. It
is one of the 64 engines of a sparse-tensor accelerator: A and B arrive on two 256-bit AXI4-Stream inputs, an
intersection scheduler pairs the matching tiles, eight BF16 lanes multiply each A nonzero against its dense B
row, and the C tiles leave as FP32 rows on a 256-bit AXI4-Stream output. A 512-bit reduction bus of the mesh
passes through the block in exactly two register stages, and a register ring on its own 100 MHz clock
carries the configuration and counters. The block is flat on ASAP7, with 14 SRAM macros, timed at 900 MHz at
SS 0.63 V 100 C.

![Final layout of release 1.3](doc/images/layout.png)

*Final layout of release 1.3 (run `signoff-1.3`), drawn by `make eco-layout-picture`: signal wires on M2 to M7,
the 14 macros labelled by role, the standard cells in the rows between them. It differs from release 1.2 only in
the wires of 55 nets.*

**Status.** Release 1.3 is a metal-only ECO on the release 1.2 layout: 26 of its spare cells are connected so
that a stop of the inputs completes in ordinary traffic, and only wires and vias change (no cell added, removed
or moved). `make release` on a fresh clone of commit 1ca4515 built release 1.2 and the ECO on it and gave
SIGNOFF PASS under the release bars for both (30 and 31 passed, records compared) in 82 minutes at 8 threads,
run `release-1.3`, recorded in `runs/release-1.3.rst`, with the hand-off set written from the ECO database. The
ECO's figures below come from `signoff run --record` on the same layout, run `signoff-1.3` on commit 1f84f03.
Later commits change only documents and records. `runs/metal-eco.rst` records the ECO and its trials.

## Targets and results

Release 1.3 figures are from run `signoff-1.3` and the project's own checks of the ECO layout (`make
eco-check-targets`, `eco-check-pins`, `eco-check-spares`); where a figure equals release 1.2's, the layout is
release 1.2's. Release 1.2 figures are from run `signoff-1.2` on commit c6ad973 and its checks.

| Target | Specification | Release 1.3 | Release 1.2 |
|---|---|---|---|
| Setup at SS, core clock 1,111 ps, 33 ps uncertainty, 5% OCV | no negative slack; at least +30 ps | +35.1 ps (+50.9 ps through the spares, flow's extraction) | +35.8 ps |
| Hold at FF, 8 ps uncertainty, func / shift | no negative slack; at least +5 ps | +8.4 / +8.4 ps | +8.4 / +8.4 ps |
| Setup at SS, shift mode at 10 ns | no negative slack | +785.1 ps | +785.2 ps |
| ECO: cells added, removed, moved; nets rerouted | 0, 0, 0; at most the 55 that the plan derives | 0, 0, 0; 55 | n/a |
| Spare cells | about 1% of the cells | 26 of 494 connected, in 11 of 38 groups | 494 in 38 groups, 58.7 um2 |
| Power on the workload at TT | at most 102.9 mW (release 1.2 goal) | 58.25 mW on the 1.3 workload run, which ends with 24 stops; 67.47 mW on the 1.2 workload run (eco-check-1) | 67.47 mW |
| Cell area, spare cells included | at most 7,836 um2 (release 1.2 goal) | 7,451.1 um2 | 7,451.1 um2 |
| Hold cells, of them on scan inputs | at most 1,500 and 100 (release 1.2 goals) | as release 1.2, both missed | 1,692 and 288 |
| Outline, pins, pin order | as release 1.0 | equal (`make eco-check-pins`), die 210.816 x 162.000 um | equal |
| Core-clock skew, SS / FF | 80 ps | 60.3 / 40.2 ps | 60.4 / 40.2 ps |
| Insertion delay, SS / FF | 350 ps | 283.7 / 171.6 ps | 283.6 / 171.5 ps |
| Stop of the inputs | completes in ordinary traffic, within the bound of the specification | 240 stops in traffic over the 12 bench runs, all complete, at most 61% of the bound | does not complete when A runs ahead |
| Sustained throughput on the workload | 0.8 x 8 = 6.4 products per cycle | 7.865 (0.983 of peak) | 7.865 |
| Reduction-bus latency | exactly 2 cycles | 2 cycles, every cycle of every run | 2 cycles |
| SLVT share | at most 28% of cells | 3.7% | 3.7% |
| Static IR drop | 3% per rail | 0.84% worst rail (5.9 mV), an estimate | 0.84% VDD, 0.66% VSS |
| Reserved M6/M7 tracks, clock trunk layers, cell padding | no violation | 0 / 0 / 0 | 0 / 0 / 0 |
| DRC, LVS, routing, frozen base layers | no class beyond a stock block's | pass, 0 router violations | pass |
| Equivalence, gate simulation, crossings | proved, pass, listed | pass; own equivalence in two steps through the patched synthesis | pass |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 96.9%, 93.9%; 26 of 30, 19 of 20 | 96.8%, 93.9%; 27 of 30, 19 of 20 |

The power and IR figures rest on the typical-only Liberty of the memory macros plus the fixed macro power of the
specification (33 mW), so they are estimates, and so is every timing figure on a macro path.

## Closed and open

Closed in release 1.3: the stop that completes in ordinary traffic, specified first (Interface specification,
Stopping the inputs) and reviewed independently (Design review, S13-1 to S13-8, the serious S13-1 fixed in the
RTL patch before the layout that was kept); the RTL and bench changes as patches in `eco/`; the metal-only ECO on 26 spares with its own sign-off
configuration, fault entry and checks; the four-state finding (R12-10: ring_out_first read inside the ring reset,
the bench now follows the specification); a check that names a macro clock gate left open (`make macro-gate`);
the cases for control mutant 111 (caught by capacity_marker in run cases-1; the new draw does not hold it) and for
same-key writes at distances 3 to 5 (`make key-distance`);
and the whole sign-off of both configurations under the release bars. Releases 1.0 and 1.1 pass `signoff lock`
again at their commits. signoff/pending is empty.

Open, each with its reason (`runs/open-items.rst` gives the detail and the runs):

- A new mutant of the draw survives: B_CLOSED without its "A holds no beat" term (spgemm_engine.sv:326). It is
  not equivalent, and no stop of the bench lands with an A packet waiting for lines while B has all its
  columns; a directed case was not written before the release run.
- Three mutants survive as in earlier releases, argued unreachable in `runs/mutants.rst`; proofs with the
  equivalence checker gave no answer within their budgets.
- Hold cells stay at release 1.2's 1,692 and 288, above the bounds of 1,500 and 100, since a metal-only change
  adds no cell; the next layout starts with the stitch of the ungated flops after the clock tree, by leaf.
- The ID still reads revision 0x02, so a driver tells release 1.3 from 1.1 and 1.2 only by the stop's
  behaviour, because the spare change was kept to the stop logic.
- The direct equivalence run of the ECO netlist against the patched RTL found no relation within 12 minutes;
  the proof goes in two steps through the patched synthesis.
- No ATPG, since the flow has no ATPG step; no top-level route of the abstract, since this repository holds no
  top; DRC on sign-off's sample of windows; macro figures from typical-only views.

## Building

You need the tools that `tools/README.rst` lists (synthesis, place and route, simulation and equivalence,
reached only through the make includes in `tools/`), OpenROAD and KLayout for the pictures and the GDS merge,
ImageMagick, Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. The
kit is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench with coverage and mutants, four-state and macro clock gate checks, synthesis, floorplan, placement with scan, floorplan check, scan shift, equivalence, early sign-off, and the ECO's bench |
| `make gds views` | clock tree, routing, repair, the merged GDS and the hand-off set of release 1.2 |
| `make eco-layout eco-gds eco-views` | the release 1.3 ECO on that layout: patched sources, synthesis, spare rewiring, routing, GDS and hand-off set |
| `make check-rules check-spares check-targets hold-report` | the project's own checks of the routed layout (`eco-` forms for the ECO) |
| `make key-distance macro-gate` | same-key write distances of one bench run, and the macro clock gates on the workload |
| `make power-breakdown` | power by group and cells by class from a sign-off power run |
| `make signoff` | everything from a clean checkout, then `signoff run` on `signoff/spgemm_engine.toml` and on `signoff/spgemm_engine_eco.toml` |
| `make release` | the same, the pin comparisons with release 1.0, sign-off of both under `--release` and the manifests |

Results go to `build/`, which starts empty. Earlier releases are rebuilt from their own commits, where the lock
check passes again, since the lock now holds the limits alone (`signoff lock`, LOCK PASS at 39a6fc4 and e00c638):

| Release | Commit | Command | Record |
|---|---|---|---|
| 1.0 | 39a6fc4 | `make release` (lock check seen passing; the whole run not repeated) | `runs/release-1.0.rst` |
| 1.1 | e00c638 | `make release` (lock check seen passing; the whole run not repeated) | `runs/release-1.1.rst` |
| 1.2 | c27d824 | `make release` | `runs/release-1.2.rst` |
| 1.3 | 1ca4515 | `make release` | `runs/release-1.3.rst` |

The plan, the interface specification, the design review and the integration notes are in `doc/`, and the
records of the runs in `runs/`, with `runs/index.rst` as the table of runs.
