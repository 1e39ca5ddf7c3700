# SpGEMM engine

The SpGEMM engine multiplies tile-sparse BF16 matrices with FP32 accumulation, C = A x B, on 16x16 tiles. It
is one of the 64 engines of a sparse-tensor accelerator: A and B arrive on two 256-bit AXI4-Stream inputs, an
intersection scheduler pairs the matching tiles, eight BF16 lanes multiply each A nonzero against its dense B
row, and the C tiles leave as FP32 rows on a 256-bit AXI4-Stream output. A 512-bit reduction bus of the mesh
passes through the block in exactly two register stages, and a register ring on its own 100 MHz clock
carries the configuration and counters. The block is flat on ASAP7, with 14 SRAM macros, timed at 1 GHz at
SS 0.63 V 100 C from release 1.4 on (900 MHz in releases 1.0 to 1.3), in a standard outline (release 1.4) and a
compact one (release 1.5).

| Release 1.5, compact outline | Release 1.4, standard outline |
|---|---|
| ![Final layout of release 1.5](doc/images/layout_compact.png) | ![Final layout of release 1.4](doc/images/layout.png) |
| 190.944 x 146.880 um, run `compact-11` (the release layout), drawn by `make layout-picture OUTLINE=compact` at 832c197 | 210.816 x 162.000 um, run `signoff-1.4`, drawn by `make layout-picture` |

*Signal wires on M2 to M7, the 14 macros labelled by role, the standard cells in the rows between them. In the
compact outline the eight accumulator register files stand in two tiers of facing pairs, with the lanes between
the tiers.*

**Status.** Release 1.5 is the compact derivative: the release 1.4 engine, same RTL and function at 1 GHz, laid
out again in an outline 18% smaller for the chip's next member. The standard outline of release 1.4 still
builds from main; both outlines come from the same scripts (`OUTLINE=compact` or `OUTLINE=standard`, the
default), each with its own build folder and sign-off configuration. Release 1.5 is signed off: `signoff run
--record` on `signoff/spgemm_engine_compact.toml` gave SIGNOFF PASS with 29 checks passed (run signoff-1.5, on the
build of 5195460; commit 9151bf9 adds only its records), and `make release OUTLINE=compact` on a fresh clone of 9151bf9 gave
SIGNOFF PASS under `--release` (run release-1.5, `runs/release-1.5.rst`). An earlier whole sign-off (run
signoff-1.5a, 723d712) had failed on two inputs left without a buffer, which the final stage now buffers (commit
363a2fd). The standard outline on main has SIGNOFF PASS (run signoff-std at 31f89aa). The figures below come from the runs and commits named in each section; the
documents were last changed at the commit that carries this README.

## Targets and results

Release 1.5 figures are from run `signoff-1.5` (SIGNOFF PASS on the compact-11 layout, built at 5195460) and the project's own checks of the same layout
(run `compact-11`: `make check-targets`, `check-pins`, `check-spares`, `check-rules`, `hold-report OUTLINE=compact`);
run `release-1.5` (9151bf9) gave the same layout and figures on a fresh clone.
Release 1.4 figures are from runs `signoff-1.4` and `release-1.4` (3536357), its hold-cell counts from `make hold-report` on run `speed-7`, the release layout.

| Target | Specification | Release 1.5 (compact) | Release 1.4 (standard) |
|---|---|---|---|
| Outline | 1.5: 28,045 to 28,047 um2; 1.4: as release 1.0 | 190.944 x 146.880 um, 28,045.9 um2 | 210.816 x 162.000 um |
| Pins, pin order | 1.5: release 1.0's order, edges, layers, shapes; positions by the plan | pass (`make check-pins OUTLINE=compact`) | equal to 1.0 |
| Core clock at SS, 33 ps uncertainty, 5% OCV | 1,000 ps | 1,000 ps | 1,000 ps |
| Setup at SS | no negative slack; goal at least +30 ps | +52.1 ps | +49.6 ps |
| Hold at FF, func / shift | no negative slack; goal at least +5 ps | +7.1 / +9.6 ps | +10.7 / +10.7 ps |
| Power on the workload at TT | goal at most 70 mW | 60.50 mW | 60.84 mW |
| Cell area, spare cells included | goal at most 7,836 um2 | 7,524.5 um2 | 7,488.7 um2 |
| Hold cells, of them on scan inputs | at most 1,500 and 100 | 2,299 and 53: total missed | 1,180 and 197: scan bound missed |
| Core-clock skew, SS / FF | 80 ps | 53.8 / 45.5 ps | 37.7 / 29.8 ps |
| Insertion delay, SS / FF | 350 ps | 280.6 / 180.3 ps | 289.0 / 177.3 ps |
| Start utilization | 1.5: about 63.4%; 1.4: 52% | 62.3% (routed 65.5%) | 50.9% |
| SLVT share | at most 28% of cells | 7.9% | 8.0% |
| Spare cells | about 1% of the cells | 494 in 38 groups, tied off | 494 in 38 groups |
| Sustained throughput on the workload | at least 7.80 products per cycle | 7.865 | 7.865 |
| Reduction-bus latency | exactly 2 cycles | 2 cycles | 2 cycles |
| Static IR drop | 3% per rail | 0.49% | 0.80% |
| Rule reports (reserved tracks, clock trunks, padding) | no violation | 0 / 0 / 0 | 0 / 0 / 0 |
| DRC, LVS, routing | no class beyond a stock block's | pass, 0 router violations in both layout stages | pass |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 96.9%, 93.9%; 27 of 30 by the twelve runs, 19 of 20 | 96.9%, 93.9%; 26 of 30, 19 of 20 |

Power, IR and every timing figure on a macro path rest on the typical-only Liberty of the memory macros plus the
specification's fixed macro power, so they are estimates.

The standard outline that main builds is no longer release 1.4's layout byte for byte: the routing stage now
ends clean, which moves 388 of its 51,949 nets (placed DEF and netlists unchanged). It has its own sign-off run,
signoff-std at 31f89aa (SIGNOFF PASS, 29 checks passed, setup +49.6 ps, hold +10.7 ps, power 60.84 mW, the record rewritten).

## Closed and open

Closed in release 1.5, each with the runs in `runs/compact.rst`: the outline as one setting of the flow, with the standard outline giving release 1.4's
layout at the first step (run outline-1); the floorplan plan and its review (rows C15-1 to C15-11, the three
serious ones fixed); the compact layout at 1 GHz meeting the goals of setup, hold, power and area, with SIGNOFF PASS recorded
(signoff-1.5) and under the release bars on a fresh clone (release-1.5); the four-state, macro clock gate,
key-distance and scan shift checks (runs rtl-1.5, compact-10 and compact-11); the restitch by
clock leaf as a setting, on for the compact outline (53 hold cells on scan inputs); a setup repair margin for the
compact outline; the routing stage ending clean; spare group centres kept apart; the pin check of a derivative
outline; the lines_wait stop in the twelve runs, so the release draw catches mutant 19.

Open, each with its reason (`runs/open-items.rst` gives the detail and the runs):

- Hold cells of the compact layout: 2,299 against the bound of 1,500 (53 on scan inputs, within 100). 810 serve
  paths to output ports: the output registers are clocked about 57 ps before the register that the port budgets
  refer to (run porthold-1), and a clock delay for them would move most cells onto their inputs. Three attempts
  are recorded (runs compact-4, compact-7, compact-8); why the compact tree's reference register is clocked
  24 ps later than the standard one's, and why the SRAM-input cells rise to 710 (272 in the standard layout),
  were not traced, because no change found so far would bring the total under the bound.
- Hold cells on scan inputs of the standard outline: 197 against 100, as in release 1.4, since the restitch
  there cost setup below the goal.
- The kill of mutant 19 rests on where one stop lands (10 of the 12 runs catch it); three old mutant survivors
  are argued unreachable but not proved, because the proofs gave no answer in their time limit (run mutant-1.4).
- The ID still reads 0x53470208, because the locked bench checks it, so software cannot tell releases 1.2 to
  1.5 apart by a register.
- Why the router saw four north-edge pins as walled in, and why a threshold swap broke the router in release
  1.4's trials, were not traced: the routing stage now ends clean and the compact layout needed no swap, so
  neither stands in a release. The compact spare groups cannot stand in the pair channels, because a group there
  would take the rows of the registers that face the macro pins (review row C15-1; 46.1 um at worst).
- The compact reduction bus leaves its pin's M6 track in most segments, because the pin rule of release 1.0
  keeps each pin at the height of its row (review row C15-4); timing is met.
- No ATPG (the flow has no ATPG step), no top-level route of the abstract (the repository holds no top), DRC
  on sign-off's sample of windows (as sign-off draws them), macro figures from typical-only views (the kit's
  only macro views).

## Building

You need the tools that `tools/README.rst` lists (synthesis, place and route, simulation and equivalence,
reached only through the make includes in `tools/`), OpenROAD and KLayout for the pictures and the GDS merge,
ImageMagick, Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. The
kit is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench with coverage and mutants, four-state and macro clock gate checks, synthesis, and for each outline floorplan, placement with scan, floorplan check, scan shift, equivalence and early sign-off |
| `make gds views` | clock tree, routing, repair, the merged GDS and the hand-off set |
| `make check-rules check-spares check-targets hold-report` | the project's own checks of the routed layout |
| `make timing-budget` | failing endpoints, slack histogram and worst path of each class of a stage |
| `make eco-layout` | a later ECO on the release layout, with its patches in `eco/patches/` and its configuration (none on main) |
| `make key-distance macro-gate` | same-key write distances of one bench run, and the macro clock gates on the workload |
| `make power-breakdown` | power by group and cells by class from a sign-off power run |
| `make signoff` | everything from a clean checkout, then `signoff run` on `signoff/spgemm_engine_1ghz.toml` (`OUTLINE=compact`: `signoff/spgemm_engine_compact.toml`) |
| `make release` | the same, the pin comparison with release 1.0, sign-off under `--release` and the manifest |

Every layout target takes `OUTLINE=standard` (the default) or `OUTLINE=compact`, and writes into `build/standard/`
or `build/compact/`. Release 1.5 is `make release OUTLINE=compact`.

Results go to `build/`, which starts empty. Earlier releases are rebuilt from their own commits. The lock now
holds the release 1.3 bench, the 1 GHz limits and the limits of the compact outline beside the 900 MHz limits,
so `signoff lock`, and with it `make ci` and `make release`, fails at the commits of releases 1.0 to 1.4 on the
limits files that came later (and at 1.0 to 1.3 on `tb/spgemm_tb.sv` too); their layout targets (`make gds views`,
and `make eco-layout` at 1ca4515) still rebuild them. The standard outline is also built from main:

| Release | Commit | Command | Record |
|---|---|---|---|
| 1.0 | 39a6fc4 | `make gds views` | `runs/release-1.0.rst` |
| 1.1 | e00c638 | `make gds views eco` | `runs/release-1.1.rst` |
| 1.2 | c27d824 | `make gds views` | `runs/release-1.2.rst` |
| 1.3 | 1ca4515 | `make gds views eco-layout eco-views` | `runs/release-1.3.rst` |
| 1.4 | 3536357 | `make gds views` | `runs/release-1.4.rst` |
| standard outline on main | main | `make release` | `runs/compact.rst` (run signoff-std) |
| 1.5 | 9151bf9 | `make release OUTLINE=compact` | `runs/release-1.5.rst` |

The plan, the interface specification, the design review and the integration notes are in `doc/`, and the
records of the runs in `runs/`, with `runs/index.rst` as the table of runs.
