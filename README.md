# SpGEMM engine

The SpGEMM engine multiplies tile-sparse BF16 matrices with FP32 accumulation, C = A x B, on 16x16 tiles. It
is one of the 64 engines of a sparse-tensor accelerator: A and B arrive on two 256-bit AXI4-Stream inputs, an
intersection scheduler pairs the matching tiles, eight BF16 lanes multiply each A nonzero against its dense B
row, and the C tiles leave as FP32 rows on a 256-bit AXI4-Stream output. A 512-bit reduction bus of the mesh
passes through the block in exactly two register stages, and a register ring on its own 100 MHz clock
carries the configuration and counters. The block is flat on ASAP7, with 14 SRAM macros, timed at 1 GHz at
SS 0.63 V 100 C from release 1.4 on (900 MHz in releases 1.0 to 1.3).

![Final layout of release 1.4](doc/images/layout.png)

*Final layout of release 1.4 (run `signoff-1.4`), drawn by `make layout-picture`: signal wires on M2 to M7, the 14
macros labelled by role, the standard cells in the rows between them. Floorplan and macros are those of release
1.2 and 1.3.*

**Status.** Release 1.4 is the 1 GHz speed grade: the release 1.3 function, folded into the sources, laid out
again at a core clock of 1,000 ps at SS in the same outline, pins and pin order. `signoff run --record` on the release layout gave SIGNOFF PASS with 29 checks passed (run signoff-1.4, commit 9545a2a); `make release` on a fresh clone of commit 3536357 (60 minutes at 8 threads, run release-1.4, `runs/release-1.4.rst`) gave SIGNOFF PASS under the release bars with 30 checks passed and the record compared, and wrote the hand-off set and its manifest. Later commits change only documents and records.

The timing budget, drawn up before any change, found the release 1.3 layout 86.9 ps short on 263 endpoints (run budget-1.3),
with cells taking 92 to 97% of each failing path, and the folded RTL placed at 1,000 ps meeting the clock by 44.5 ps
(run budget-place). So
no RTL changed and no macro moved: synthesis, sizing and threshold choice in the flow's repairs closed the clock
(`runs/speed-grade.rst`).

## Targets and results

Release 1.4 figures are from run `signoff-1.4` on commit 9545a2a and the project's own checks of the same layout
(`make check-targets`, `check-pins`, `check-spares`, `hold-report` on main's build of that commit, repeated but
for `hold-report` in run `release-1.4`). Release 1.3 figures are from runs `signoff-1.3` and `release-1.3`.

| Target | Specification | Release 1.4 | Release 1.3 |
|---|---|---|---|
| Core clock at SS, 33 ps uncertainty, 5% OCV | 1,000 ps (1.4), 1,111 ps (1.3) | 1,000 ps | 1,111 ps |
| Setup at SS | no negative slack; goal at least +30 ps | +49.6 ps | +35.1 ps |
| Hold at FF, func / shift | no negative slack; goal at least +5 ps | +10.7 / +10.7 ps | +8.4 / +8.4 ps |
| Power on the workload at TT | goal at most 70 mW | 60.84 mW | 58.25 mW |
| Cell area, spare cells included | goal at most 7,836 um2 | 7,488.7 um2 | 7,451.1 um2 |
| Hold cells, of them on scan inputs | at most 1,500 and 100 | 1,180 and 197: scan bound missed | 1,692 and 288 |
| Outline, pins, pin order | as release 1.0 | equal (`make check-pins`), die 210.816 x 162.000 um | equal |
| Core-clock skew, SS / FF | 80 ps | 37.7 / 29.8 ps | 60.3 / 40.2 ps |
| Insertion delay, SS / FF | 350 ps | 289.0 / 177.3 ps | 283.7 / 171.6 ps |
| SLVT share | at most 28% of cells | 8.0% | 3.7% |
| Spare cells | about 1% of the cells | 494 in 38 groups, tied off | 26 of 494 connected |
| Sustained throughput on the workload | at least 7.80 products per cycle | 7.865 | 7.865 |
| Reduction-bus latency | exactly 2 cycles | 2 cycles | 2 cycles |
| Static IR drop | 3% per rail | 0.80% worst rail | 0.84% |
| Rule reports (reserved tracks, clock trunks, padding) | no violation | 0 / 0 / 0 | 0 / 0 / 0 |
| DRC, LVS, routing | no class beyond a stock block's | pass, 0 router violations | pass |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 96.9%, 93.9%; 26 of 30 by the twelve runs (27 with the lines_wait run), 19 of 20 | 96.9%, 93.9%; 26 of 30, 19 of 20 |

Power, IR and every timing figure on a macro path rest on the typical-only Liberty of the memory macros plus the
specification's fixed macro power, so they are estimates.

## Closed and open

Closed in release 1.4: the fold of release 1.3 into the sources (byte-identical synthesis, bench passing); the
timing budget by path class and the levers; the layout at 1 GHz with the goals of setup, hold, power and area;
the clock-trunk pass that routes the trunks first; plain fill where a decap cell would short an M1 jog; the
directed case for mutant survivor 19 (caught in run case-19-1); the top-level proofs of the slot_room and
isect_sched survivors, run with 4 threads and 1,800 s a direction (no answer, listed); the trace of release 1.3's
0.7 ps setup move to the clock net of clkbuf_leaf_2_clk.

Open, each with its reason (`runs/open-items.rst` gives the detail and the runs):

- Hold cells on scan inputs: 197 against the bound of 100. The restitch by clock leaf after the tree met both
  bounds (970 and 29, run restitch-3) but left setup at +25.3 ps at sign-off (run timing-1ghz-2), under the goal, and three repairs of that setup failed in
  routing; the release keeps the stitch after global placement.
- Survivor 19 is caught by an extra bench run, because sign-off takes twelve runs from design.json at most; an
  extra run does not count at a release.
- Three old mutant survivors are argued unreachable but not proved; the top-level proofs gave no answer.
- The ID still reads 0x53470208, so software cannot tell releases 1.2 to 1.4 apart by a register; the integration
  notes say how a driver tells 1.2 from the later releases.
- The routing stage leaves M1 violations after its trunk round that the final stage's router clears; why a
  threshold swap on the routed database broke the router's check was not traced.
- No ATPG, no top-level route of the abstract, DRC on sign-off's sample of windows, macro figures from
  typical-only views.

## Building

You need the tools that `tools/README.rst` lists (synthesis, place and route, simulation and equivalence,
reached only through the make includes in `tools/`), OpenROAD and KLayout for the pictures and the GDS merge,
ImageMagick, Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. The
kit is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench with coverage and mutants, four-state and macro clock gate checks, synthesis, floorplan, placement with scan, floorplan check, scan shift, equivalence and early sign-off |
| `make gds views` | clock tree, routing, repair, the merged GDS and the hand-off set |
| `make check-rules check-spares check-targets hold-report` | the project's own checks of the routed layout |
| `make timing-budget` | failing endpoints, slack histogram and worst path of each class of a stage |
| `make eco-layout` | a later ECO on the release layout, with its patches in `eco/patches/` and its configuration (none on main) |
| `make key-distance macro-gate` | same-key write distances of one bench run, and the macro clock gates on the workload |
| `make power-breakdown` | power by group and cells by class from a sign-off power run |
| `make signoff` | everything from a clean checkout, then `signoff run` on `signoff/spgemm_engine_1ghz.toml` |
| `make release` | the same, the pin comparison with release 1.0, sign-off under `--release` and the manifest |

Results go to `build/`, which starts empty. Earlier releases are rebuilt from their own commits. The lock now
holds the release 1.3 bench and the 1 GHz limits beside the 900 MHz limits, so `signoff lock`, and with it `make
ci` and `make release`, fails at the commits of releases 1.0 to 1.3 on `tb/spgemm_tb.sv` and the new limits file;
their layout targets (`make gds views`, and `make eco-layout` at 1ca4515) still rebuild them:

| Release | Commit | Command | Record |
|---|---|---|---|
| 1.0 | 39a6fc4 | `make gds views` | `runs/release-1.0.rst` |
| 1.1 | e00c638 | `make gds views eco` | `runs/release-1.1.rst` |
| 1.2 | c27d824 | `make gds views` | `runs/release-1.2.rst` |
| 1.3 | 1ca4515 | `make gds views eco-layout eco-views` | `runs/release-1.3.rst` |
| 1.4 | 3536357 | `make release` | `runs/release-1.4.rst` |

The plan, the interface specification, the design review and the integration notes are in `doc/`, and the
records of the runs in `runs/`, with `runs/index.rst` as the table of runs.
