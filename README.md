# SpGEMM engine

The SpGEMM engine multiplies tile-sparse BF16 matrices with FP32 accumulation, C = A x B, on 16x16 tiles. It
is one of the 64 engines of a sparse-tensor accelerator: A and B arrive on two 256-bit AXI4-Stream inputs, an
intersection scheduler pairs the matching tiles, eight BF16 lanes multiply each A nonzero against its dense B
row, and the C tiles leave as FP32 rows on a 256-bit AXI4-Stream output. A 512-bit reduction bus of the mesh
passes through the block in exactly two register stages, and a register ring on its own 100 MHz clock
carries the configuration and counters. The block is flat on ASAP7, with 14 SRAM macros, timed at 900 MHz at
SS 0.63 V 100 C.

![Final layout of release 1.2](doc/images/layout.png)

*Final layout of release 1.2 (run `signoff-1.2`), drawn by `make layout-picture`: signal wires on M2 to M7,
the 14 macros labelled by role, the standard cells in the rows between them.*

**Status.** Release 1.2, a new implementation of the release 1.1 function from the folded RTL, which gates the
memory clocks, stitches the scan chains within clock-gate groups and carries 494 spare cells. `make release` on
a fresh clone of commit c27d824 gave SIGNOFF PASS under the release bars (30 passed with the record compared) in 40 minutes at 8 threads, run `release-1.2`, recorded in `runs/release-1.2.rst`, with a
LEF and pin order byte-identical to release 1.0's. `signoff run --record` on commit c6ad973, the same layout,
gave SIGNOFF PASS (29 passed), run `signoff-1.2`. Later commits change only documents and records.
`runs/power-recovery.rst` gives the breakdown of release 1.1 and a run for each lever.

## Targets and results

Figures are those of release 1.2 from run `signoff-1.2` on commit c6ad973 and from the project's own checks
on its layout (skew,
insertion, SLVT share and utilization from `make check-targets`, pins from `make check-pins`, hold cells from
`make hold-report`), which run `release-1.2` repeated on the same DEF. Release 1.1 figures are from run
`signoff-eco-3` and its checks.

| Target | Specification | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Setup at SS, core clock 1,111 ps, 33 ps uncertainty, 5% OCV | no negative slack; at least +30 ps for this release | +35.8 ps | +52.0 ps |
| Hold at FF, 8 ps uncertainty, func / shift | no negative slack; at least +5 ps for this release | +8.4 / +8.4 ps | +6.2 / +6.2 ps |
| Setup at SS, shift mode at 10 ns | no negative slack | +785.2 ps | +761.0 ps |
| Power on the workload at TT | at most 102.9 mW (release goal) | 67.47 mW | 108.29 mW |
| Cell area, spare cells included | at most 7,836 um2 (release goal) | 7,451.1 um2 | 7,836.3 um2 |
| Hold cells, of them on scan inputs | at most 1,500 and 100 (release goals) | 1,692 and 288, both missed | 2,961 and 1,729 (runs hold-2 and stop-2) |
| Spare cells | about 1% of the cells | 494 in 38 groups, 58.7 um2 | none |
| Outline, pins, pin order | as release 1.0 | equal (`make check-pins`), die 210.816 x 162.000 um | equal |
| Core-clock skew, SS / FF | 80 ps | 60.4 / 40.2 ps | 36.0 / 30.6 ps |
| Insertion delay, SS / FF | 350 ps | 283.6 / 171.5 ps | 271.4 / 169.5 ps |
| Clock-pin slew at TT | 60 ps | 29.7 ps | 28.2 ps |
| Sustained throughput on the workload | 0.8 x 8 = 6.4 products per cycle | 7.865 (0.983 of peak) | 7.865 |
| Reduction-bus latency | exactly 2 cycles | 2 cycles, every cycle of every run | 2 cycles |
| SLVT share | at most 28% of cells | 3.7% | 5.6% |
| Static IR drop | 3% per rail | 0.84% VDD, 0.66% VSS (5.9 and 4.6 mV), an estimate | 1.53% VSS, 1.33% VDD |
| Starting utilization | 52%, die fixed at freeze | 50.7% on the frozen die | 51.9% |
| Reserved M6/M7 tracks, clock trunk layers, cell padding | no violation | 0 / 0 / 0 | 0 / 0 / 0 |
| DRC, LVS, routing | no class beyond a stock block's | pass, 0 router violations | pass |
| Equivalence, gate simulation, crossings | proved, pass, listed | pass; own equivalence with unknowns strict, pass | pass |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 96.8%, 93.9%; 27 of 30, 19 of 20 | the same |
| Size | about 48,000 cells planned | 40,128 at synthesis, 48,832 placed | 40,755 and 49,544 |

The power and IR figures rest on the typical-only Liberty of the memory macros plus the fixed macro power of the
specification (33 mW), so they are estimates, and so is every timing figure on a macro path.

## Closed and open

Closed in release 1.2: the release 1.1 change folded into the RTL and bench; the power breakdown of release 1.1
and a run for each lever; the memory clock gates and the accumulator access rules, with their independent
review (Design review, R12-1 to R12-10); the inverters behind flops freed in synthesis; the scan chains within
clock-gate groups; 494 spare cells with their own check; the power and area goals; the pins and pin order of
release 1.0; the two stop faults of the bench; the proof that control mutant 111 differs; and the whole
sign-off under the release bars. signoff/pending is empty.

Open, each with its reason:

- Hold cells: 1,692 on the release layout, 288 of them on scan inputs, against the plan's bounds of 1,500 and
  100. Most scan-input cells sit on links inside the ungated group between tree branches that the stitch cannot
  know before the tree is built, and the growth at the gated RAM inputs was not looked into for lack of time.
- A stop of the inputs does not complete in ordinary traffic when A runs ahead into a wait on B, because the
  release 1.1 change kept one STREAM_EN for both inputs; the spare cells are placed for its fix.
- Control mutant 111 is not equivalent, and the write rule of the accumulator is checked at same-key distances
  of 3 to 5 mainly by the review's simulations, because the locked bench has no case for either.
- No ATPG, since the flow has no ATPG step; no top-level route of the abstract, since this repository holds no
  top; DRC on sign-off's sample of windows; macro figures from typical-only views.
- The spare cells are fixed after global placement, not before it, because two builds with them fixed first
  could not clear the clock trunks.

`runs/open-items.rst` gives each open item with what was seen and the run that showed it.

## Building

You need the tools that `tools/README.rst` lists (synthesis, place and route, simulation and equivalence,
reached only through the make includes in `tools/`), OpenROAD and KLayout for the pictures and the GDS merge,
ImageMagick, Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. The
kit is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench with coverage and mutants, four-state check, synthesis, floorplan, placement with scan, floorplan check, scan shift, equivalence, early sign-off |
| `make gds views` | clock tree, routing, repair, the merged GDS and the hand-off set |
| `make check-rules check-spares check-targets hold-report` | the project's own checks of the routed layout |
| `make power-breakdown` | power by group and cells by class from a sign-off power run |
| `make signoff` | everything from a clean checkout, then `signoff run` on `signoff/spgemm_engine.toml` |
| `make release` | the same, the pin comparison with release 1.0, sign-off under `--release` and the manifest |

Results go to `build/`, which starts empty. Releases 1.0 and 1.1 are rebuilt from their own commits:

| Release | Commit | Command | Record |
|---|---|---|---|
| 1.0 | 39a6fc4 | `make gds views` (its `make release` stops at the lock check, whose bench is now 1.1's) | `runs/release-1.0.rst` |
| 1.1 | e00c638 | `make eco eco-gds eco-views` (the same holds for `make release`) | `runs/release-1.1.rst` |
| 1.2 | c27d824 | `make release` | `runs/release-1.2.rst` |

The plan, the interface specification, the design review and the integration notes are in `doc/`, and the
records of the runs in `runs/`, with `runs/index.rst` as the table of runs.
