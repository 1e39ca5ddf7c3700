# SpGEMM engine

The SpGEMM engine multiplies tile-sparse BF16 matrices with FP32 accumulation, C = A x B, on 16x16 tiles. It
is one of the 64 engines of a sparse-tensor accelerator: A and B arrive on two 256-bit AXI4-Stream inputs, an
intersection scheduler pairs the matching tiles, eight BF16 lanes multiply each A nonzero against its dense B
row, and the C tiles leave as FP32 rows on a 256-bit AXI4-Stream output. A 512-bit reduction bus of the mesh
passes through the block in exactly two register stages, and a register ring on its own 100 MHz clock
carries the configuration and counters. The block is flat on ASAP7, with 14 memory macros (13 in release 1.6),
timed at 1 GHz at SS 0.63 V 100 C from release 1.4 on (900 MHz in releases 1.0 to 1.3), in a standard outline
(release 1.4) and a compact one (releases 1.5 and 1.6).

<img src="doc/images/layout_13macro.png" alt="Final layout of release 1.6" width="480">

*Release 1.6, the 13-macro derivative in the compact outline of 190.944 x 146.880 um: signal wires on M2 to M7,
the 13 macros labelled by role (run 13macro-3, the release layout, drawn by the command of `make layout-picture
OUTLINE=13macro` at 93354a9). The layouts of [release 1.5](doc/images/layout_compact.png) (run compact-11) and
[release 1.4](doc/images/layout.png) (run signoff-1.4) are in `doc/images/`.*

**Status.** Release 1.6 is the 13-macro derivative of release 1.5: the A values sit in one fakeram7_256x256
instead of two fakeram_256x128, and the tile pointers in one fakeram7_256x32 instead of the fakeram7_256x34, so
that a chip whose memory test puts one collar on each macro instance needs 13 per engine. Function, cycle
behaviour, clocks, modes, corners, port budgets, outline and every pin are release 1.5's. Release 1.5 and the
standard outline as signed off in run signoff-std still build from main byte for byte (run regress-1.6), from the
same scripts (`OUTLINE=standard`, the default, `OUTLINE=compact` or `OUTLINE=13macro`), each with its own build
folder and sign-off configuration. Release 1.6 is signed off: `signoff run --record` on `signoff/spgemm_engine_13macro.toml` gave SIGNOFF PASS with
29 checks passed (run signoff-1.6, on the build of 93354a9), after a first run (signoff-1.6a) had failed on two
DRC markers that the final stage now clears. `make release OUTLINE=13macro` on a fresh clone of 56305cd gave
SIGNOFF PASS under `--release` with 30 checks passed and the same layout (run release-1.6, `runs/release-1.6.rst`).
The rule check now takes the clock trunks by the clock-tree stage's own definition, the nets that carry a macro
clock gate included, and counts taps and end caps as padding neighbours; it finds no violation in the release
1.6 layout (run rules-1.6b). Release 1.6 was signed off again with the rule reports of the mended check in its
views (run signoff-1.6b, SIGNOFF PASS, the same figures) and handed off again from a fresh clone of df6f076 (run
release-1.6b, `runs/checks-1.6b.rst`, SIGNOFF PASS under `--release`, 30 checks passed): the same layout,
netlist and views, with the new rule reports; the GDS differs only in the dates of its headers.
The figures below come from the runs and commits named in each section; the documents were last changed at the
commit that carries this README.

## Targets and results

Release 1.6 figures are from run `signoff-1.6` (SIGNOFF PASS with `--record` on the 13macro-3 layout, built at
93354a9) and the project's own checks of the same layout (`make check-targets check-pins check-spares check-rules
hold-report OUTLINE=13macro`, run 13macro-3); run `release-1.6` (56305cd) gave the same layout and figures on a
fresh clone, and run `signoff-1.6b` (e960dbb) the same sign-off figures again. The rule reports of all three
columns are from the mended check of e960dbb (run `rules-1.6b`, and `rules-1.4b` for release 1.4). The layouts
that it judged were built at af44046, and the layout scripts and settings have not changed since: the release 1.6
and 1.5 layouts and the standard layout of signoff-std, byte for byte (final DEF f3e2a1d5..., 3842c3c6... and
191d48dd...); run release-1.6b built the release 1.6 layout again at df6f076.
Release 1.5 figures are from run
`signoff-1.5` (SIGNOFF PASS on the compact-11 layout, built at 5195460) and the checks of that layout, with
`release-1.5` (9151bf9) giving the same layout on a fresh clone; its skew now counts the 22 macro clock pins and
reads the same. Release 1.4 figures are from runs `signoff-1.4` and `release-1.4` (3536357), its hold-cell counts
from `make hold-report` on run `speed-7`, the release layout.

| Target | Specification | Release 1.6 (13 macros) | Release 1.5 (compact) | Release 1.4 (standard) |
|---|---|---|---|---|
| Outline | 1.5 and 1.6: 28,045 to 28,047 um2; 1.4: as release 1.0 | 190.944 x 146.880 um | 190.944 x 146.880 um, 28,045.9 um2 | 210.816 x 162.000 um |
| Macros | 1.6: 13, one fakeram7_256x256 and one fakeram7_256x32 | 13, 9,756.3 um2 | 14, 9,796.2 um2 | 14 |
| Pins, pin order | 1.6: every pin of release 1.5; 1.5: release 1.0's order, edges, layers, shapes | equal to 1.5 (`make check-pins OUTLINE=13macro`) | pass (`make check-pins OUTLINE=compact`) | equal to 1.0 |
| Core clock at SS, 33 ps uncertainty, 5% OCV | 1,000 ps | 1,000 ps | 1,000 ps | 1,000 ps |
| Setup at SS | no negative slack; goal at least +30 ps | +89.7 ps | +52.1 ps | +49.6 ps |
| Hold at FF, func / shift | no negative slack; goal at least +5 ps | +6.9 / +6.9 ps | +7.1 / +9.6 ps | +10.7 / +10.7 ps |
| Power on the workload at TT | goal at most 70 mW | 61.25 mW | 60.50 mW | 60.84 mW |
| Cell area, spare cells included | goal at most 7,836 um2 | 7,544.9 um2 | 7,524.5 um2 | 7,488.7 um2 |
| Hold cells, of them on scan inputs | at most 1,500 and 100 | 868 and 46 | 2,299 and 53: total missed | 1,180 and 197: scan bound missed |
| Core-clock skew, SS / FF, macro clock pins included | 80 ps | 75.1 / 50.9 ps | 53.8 / 45.5 ps | 37.7 / 29.8 ps (registers only) |
| Insertion delay, SS / FF | 350 ps | 329.9 / 202.6 ps | 280.6 / 180.3 ps | 289.0 / 177.3 ps |
| Start utilization | 1.5 and 1.6: about 63.4%; 1.4: 52% | 62.3% (routed 65.4%) | 62.3% (routed 65.5%) | 50.9% |
| SLVT share | at most 28% of cells | 11.5% | 7.9% | 8.0% |
| Spare cells | about 1% of the cells | 494 in 38 groups, tied off | 494 in 38 groups, tied off | 494 in 38 groups |
| Sustained throughput on the workload | at least 7.80 products per cycle | 7.865 | 7.865 | 7.865 |
| Reduction-bus latency | exactly 2 cycles | 2 cycles | 2 cycles | 2 cycles |
| Static IR drop | 3% per rail | 0.47% | 0.49% | 0.80% |
| Rule reports (reserved tracks, clock trunks, padding) | no violation | 0 / 0 / 0 (191 trunk nets, 19 macro clock gates on them) | 0 / 0 / 0 (140 trunk nets) | 0 / 0 / 0 (122 trunk nets; release 1.4 rebuilt from its commit, run rules-1.4b) |
| DRC, LVS, routing | no class beyond a stock block's | pass | pass, 0 router violations in both layout stages | pass |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 96.9%, 93.9%; 27 of 30, 19 of 20 (signoff-1.6b) | 96.9%, 93.9%; 27 of 30 by the twelve runs, 19 of 20 | 96.9%, 93.9%; 26 of 30, 19 of 20 |

Power, IR and every timing figure on a macro path rest on the typical-only Liberty of the memory macros plus the
specification's fixed macro power, so they are estimates.

The standard outline that main builds is no longer release 1.4's layout byte for byte: the routing stage now
ends clean, which moves 388 of its 51,949 nets (placed DEF and netlists unchanged). It has its own sign-off run,
signoff-std at 31f89aa (SIGNOFF PASS, 29 checks passed, setup +49.6 ps, hold +10.7 ps, power 60.84 mW, the record
rewritten), and main at 93354a9 still builds that layout byte for byte (run regress-1.6).

## Closed and open

Closed in release 1.6, each with the runs in `runs/derivative-13macro.rst`: the plan's section 13-macro
derivative before any layout, and its independent review (rows M16-1 to M16-12, the two serious ones fixed); the
derivative as one setting of the same scripts (`OUTLINE=13macro`) with its design file written from `design.json`,
its own synthesis, build folder and sign-off configuration, and release 1.5 and the standard outline of run
signoff-std still building byte for byte (run regress-1.6); the RTL change limited to the two wrappers and their selection, with the locked bench passing
unchanged, mutants 27 of 30 and 19 of 20, equivalence of every netlist with its RTL, and the four-state, scan
shift, key-distance and macro clock gate checks (its own list of 21 pins) passing (runs rtl-1.6 and 13macro-3);
every pin equal to release 1.5's, with the pin check seen failing on a moved pin (pins-fail-2) and the floorplan
check on a turned macro (fplan-fail-1); the trace of release 1.5's hold cells (trace-1.6) and the hold-cell
bounds met (868 and 46) through macro clock gates one level higher for the SRAMs, a tighter tree and the port
reference picked on wires (runs hold16-1 to hold16-6); every goal met; SIGNOFF PASS recorded (signoff-1.6) and under the release bars on a fresh clone (release-1.6) after
a first run failed on two DRC markers (signoff-1.6a), cleared by the final stage (runs lastfix-1 to lastfix-4).

Closed since, each with its runs in `runs/checks-1.6b.rst`: the rule check's trunk walk and padding neighbours
mended, seen failing on two broken copies of the release layout where the older check passed (run rulefaults-1),
and 0 violations on the layouts of releases 1.6, 1.5 and 1.4 and the standard layout of signoff-std (runs
rules-1.6b and rules-1.4b); the twelfth bench run's case folder holding every case that its stops can play,
checked by a model test seen failing on the old folder (cases-fail-1), so that the run passes in the project's
simulator too, for both builds (run twelfth-1); release 1.6 signed off (signoff-1.6b) and handed off
(release-1.6b) again with the new rule reports.
The interface specification's bounds on the configuration landing and the snapshot age now count the edges that
metastable synchronizer stages add (run bounds-1.6b) and the second handshake that a write executed after a core
reset, before the configuration has landed, can need, which lengthens the wait for STATUS by one ring_clk period
(Interface specification, Configuration and counters and Stopping the inputs, changed at d826955; run
bounds-1.6c on the RTL of c834258, which has not changed since, `runs/checks-1.6b.rst`, with a probe simulation of the configuration crossing, late stages included, that is not
part of the repository); its
ID revision covers releases 1.1 to 1.6, and it states when PRODUCTS and ERRORS count, when a row has arrived, when
tready rises after a stop, the workload case, and the address byte of a done message. The plan gives clk at
1.000 ns and the SRAM wrappers' read latency, read-over-write and reset rules.
A fault of the FP32 add that flushes sums cancelling by two bits or more at result exponents 1 to 32 (the
leading-zero count 32 too large in its flush compare) passed every CI test; case fp_cancel now holds such sums at
every exponent from -1 to 34 in every lane, `make bench-extra` plays it in the project's simulator, since sign-off's
twelve bench runs are all in use, and `make bench-extra-faults`, in CI for both design files, sees that run fail on
the fault (`scripts/mutants/fp32_add_210.patch`) while the twelve runs pass with it (runs cancel-1 to cancel-5,
at d09708f; the checks' error paths in cancel-err-1; `runs/fp-cancel.rst`; no RTL change). `.ci/run` passed on a
fresh clone of d09708f (run ci-cancel-1); the later commits change only documents and records.

Open, each with its reason (`runs/open-items.rst` gives the detail and the runs):

- Release 1.6 meets the skew target with 4.9 ps to spare (75.1 ps at SS) and the insertion target with 20 ps
  (329.9 ps), because the dense B clock pins come ahead of their input registers to spare their hold cells and
  the tighter tree is longer; a later change that moves the tree can break either.
- Why two final-stage moves routed together leave the trunk pass with 6 violations, when each alone leaves none,
  was not traced, because routing the second move after the first clears them (runs lastfix-1 to lastfix-4).
- Release 1.5 keeps 2,299 hold cells against the bound of 1,500. Their causes are now traced (run trace-1.6) and
  fixed in release 1.6 by settings that are off for release 1.5, because turning them on would change its
  signed-off layout.
- Hold cells on scan inputs of the standard outline: 197 against 100, as in release 1.4, since the restitch
  there cost setup below the goal.
- In sign-off the kill of mutant 19 rests on where one stop lands (10 of the 12 runs catch it), because the locked
  bench and its seeds fix the stops; it no longer rests on the pool case that a simulator draws, since the twelfth
  run's case folder holds all six, and the project's simulator, which draws fp_align, catches it at another stop
  of the same run (run twelfth-1). Three old mutant survivors are argued unreachable but not proved, because the
  proofs gave no answer in their time limit (run mutant-1.4).
- The ID still reads 0x53470208, because the locked bench checks it, so software cannot tell releases 1.2 to
  1.6 apart by a register.
- The fp_cancel run is not one of sign-off's bench runs, because sign-off takes twelve at most and all twelve are
  in use, and the locked bench's directed runs play a fixed list of cases; so sign-off's coverage and mutant
  checks do not count it and the release run does not play it. CI plays it in the project's simulator, and it
  was played once in sign-off's simulator on copies (run cancel-3). An `[[extra_bench]]` entry would count it
  for coverage and mutants outside a release only, and the bench check does not play it (run xbench-1), so it
  was not added and the signed-off configurations stay as they are. No case holds a one-bit loss just above the
  rounding path's flush bound, so a fault moving that bound by one exponent would show in no case (run cancel-6,
  a count in the reference model); no case was added for it.
- `make check-rules-faults` is not in CI, because it needs a routed layout; it was run on the release 1.6 layout
  only (run rulefaults-1).
- The specification's bounds on the configuration landing and the snapshot age, late synchronizer stages
  included, rest on a count of the RTL (runs bounds-1.6b and bounds-1.6c), because no test injects late stages
  and the locked bench runs without them. A probe simulation outside the repository reached the configuration
  crossing's bounds to within 0.1 ns, with late stages drawn at random (bounds-1.6c); the snapshot crossing was not
  probed.
- The locked bench reads STATUS from 22 ring_clk periods after the write done, one period less than the
  specification now asks. The one write that needs the 23rd period, after a core reset before the configuration
  has landed, leaves STATUS at 0x3 before and after STREAM_EN = 0 lands, so the bench's stop checks are not
  affected (a reading of the RTL, bounds-1.6c); the bench is locked and was not changed.
- The layouts of releases 1.5 and 1.4 pass the mended rule check (runs rules-1.6b and rules-1.4b, release 1.4
  rebuilt from its own commit), but neither release was handed off again, because their layouts and every other
  view are unchanged; their hand-off sets keep the rule reports of the older check.
- Why the router saw four north-edge pins as walled in, why a threshold swap broke the router in release 1.4's
  trials, and why the compact tree's root stands beside the clock pin were not traced, because none stands in a
  release. The compact spare groups cannot stand in the pair channels, because a group there would take the rows
  of the registers that face the macro pins (review row C15-1; 46.1 um at worst).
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
| `make ci` | the test command: model tests, the derivative's design file, bench with coverage and mutants, the bench run beyond sign-off's twelve with its planted fault, four-state and macro clock gate checks, the 13-macro derivative's bench and RTL checks, synthesis, and for each outline floorplan, placement with scan, floorplan check, scan shift, equivalence and early sign-off |
| `make gds views` | clock tree, routing, repair, the merged GDS and the hand-off set |
| `make check-rules check-spares check-targets hold-report` | the project's own checks of the routed layout |
| `make check-rules-faults` | the rule check on two broken copies of the routed layout, where it must fail and name the fault |
| `make timing-budget` | failing endpoints, slack histogram and worst path of each class of a stage |
| `make eco-layout` | a later ECO on the release layout, with its patches in `eco/patches/` and its configuration (none on main) |
| `make bench-extra bench-extra-faults` | the bench runs that sign-off's twelve cannot hold (case fp_cancel), in the simulator, then the same on RTL copies with a planted fault, where they must fail |
| `make key-distance macro-gate` | same-key write distances of one bench run, and the macro clock gates on the workload |
| `make power-breakdown` | power by group and cells by class from a sign-off power run |
| `make signoff` | everything from a clean checkout, then `signoff run` on `signoff/spgemm_engine_1ghz.toml` (`OUTLINE=compact`: `signoff/spgemm_engine_compact.toml`, `OUTLINE=13macro`: `signoff/spgemm_engine_13macro.toml`) |
| `make release` | the same, the pin comparison (with release 1.0, or 1.5 for the 13-macro derivative), sign-off under `--release` and the manifest |

Every layout target takes `OUTLINE=standard` (the default), `OUTLINE=compact` or `OUTLINE=13macro`, and writes
into `build/standard/`, `build/compact/` or `build/13macro/`. The 13-macro derivative also synthesizes its own
netlist into `build/synth_13macro/` from `design_13macro.json`, which `scripts/derivative_design.py` writes from
`design.json` (`make design-files` checks it). Release 1.5 is `make release OUTLINE=compact` and release 1.6
`make release OUTLINE=13macro`.

Results go to `build/`, which starts empty. Earlier releases are rebuilt from their own commits. The lock now
holds the release 1.3 bench, the 1 GHz limits and the limits of the compact outline and of the 13-macro
derivative beside the 900 MHz limits, so `signoff lock`, and with it `make ci` and `make release`, fails at the
commits of releases 1.0 to 1.5 on the limits files that came later (and at 1.0 to 1.3 on `tb/spgemm_tb.sv` too);
their layout targets (`make gds views`, `make eco-layout` at 1ca4515, and `make gds views OUTLINE=compact` at
9151bf9) still rebuild them. Release 1.5 and the standard outline are also built from main:

| Release | Commit | Command | Record |
|---|---|---|---|
| 1.0 | 39a6fc4 | `make gds views` | `runs/release-1.0.rst` |
| 1.1 | e00c638 | `make gds views eco` | `runs/release-1.1.rst` |
| 1.2 | c27d824 | `make gds views` | `runs/release-1.2.rst` |
| 1.3 | 1ca4515 | `make gds views eco-layout eco-views` | `runs/release-1.3.rst` |
| 1.4 | 3536357 | `make gds views` | `runs/release-1.4.rst` |
| standard outline on main | main | `make release` | `runs/compact.rst` (run signoff-std) |
| 1.5 | 9151bf9 | `make gds views OUTLINE=compact` (the lock fails there now) | `runs/release-1.5.rst` |
| 1.5 on main | main | `make release OUTLINE=compact` | `runs/derivative-13macro.rst` (run regress-1.6) |
| 1.6 | 56305cd | `make release OUTLINE=13macro` | `runs/release-1.6.rst` |
| 1.6, mended rule reports | df6f076 | `make release OUTLINE=13macro` | `runs/checks-1.6b.rst` (run release-1.6b) |

The plan, the interface specification, the design review and the integration notes are in `doc/`, and the
records of the runs in `runs/`, with `runs/index.rst` as the table of runs.
