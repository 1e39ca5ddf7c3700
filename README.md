# SpGEMM engine

The SpGEMM engine multiplies tile-sparse BF16 matrices with FP32 accumulation, C = A x B, on 16x16 tiles. It
is one of the 64 engines of a sparse-tensor accelerator: A and B arrive on two 256-bit AXI4-Stream inputs, an
intersection scheduler pairs the matching tiles, eight BF16 lanes multiply each A nonzero against its dense B
row, and the C tiles leave as FP32 rows on a 256-bit AXI4-Stream output. A 512-bit reduction bus of the mesh
passes through the block in exactly two register stages, and a register ring on its own 100 MHz clock
carries the configuration and counters. The block is flat on ASAP7, with 14 SRAM macros, timed at 900 MHz at
SS 0.63 V 100 C.

![Final layout of release 1.1 with the 14 macros labelled by role](doc/images/layout.png)

*The final layout of release 1.1 (run `signoff-eco-3`), drawn from its final DEF by `make eco-layout-picture` at commit e00c638.
The signal wires on M2 to M7 are shown, horizontal layers in blue and vertical ones in brown, and the supply is
left out. The standard cells fill the rows between the macros. Every cell of release 1.0 stands where it stood.*

**Status.** Release 1.2 is in work: a new implementation of the release 1.1 function, built from the RTL
with the 1.1 change folded in. The figures on this page are still those of releases 1.1 and 1.0.

Release 1.1 stops each stream input at its next packet boundary when STREAM_EN = 0 lands, and adds the STATUS
register and ID revision 0x02 (Interface specification, Stopping the inputs). It was made as an ECO on the
release 1.0 database. Its RTL and bench patches are now part of `rtl/`, `tb/` and `design.json`, byte for byte,
and synthesis of the folded RTL gives the netlist of the 1.1 patched copy. The ECO stages stay in `eco/`, with
the start layout and the patch set as settings of the Makefile, for the next change on a signed-off database.

| Release | Commit | Rebuilt by | Sign-off |
|---|---|---|---|
| 1.0 | 39a6fc4 | `make release` in a clone at that commit | `release-1.0` (`runs/release-1.0.rst`) |
| 1.1 | e00c638 | `make release` in a clone at that commit, which builds 1.0 and then the ECO | `release-1.1` (`runs/release-1.1.rst`) |

`signoff lock` compares the bench with the locked copy of the current specification, which is now the folded
bench of release 1.1, so `make ci` and `make release` at those two commits stop at the lock check. Their layout
stages (`make gds views` at 39a6fc4, `make eco eco-gds eco-views` at e00c638) do not run it, and rebuild each
release's layout and hand-off set.

## Targets and results

Where release 1.1 gives another figure than release 1.0, the row shows both, 1.1 first, from run
`signoff-eco-3` (1.1) and `signoff-5` (1.0). A row with one figure holds for both releases, from the run that
it names and the same check on the other release.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, core clock 1,111 ps, 33 ps uncertainty, 5% OCV | no negative slack | 1.1: +52.0 ps; 1.0: +52.2 ps | signoff-eco-3, signoff-5 |
| Hold at FF, 8 ps uncertainty, func / shift | no negative slack | +6.2 / +6.2 ps | signoff-eco-3, signoff-5 |
| Setup at SS, shift mode at 10 ns | no negative slack | 1.1: +761.0 ps; 1.0: +761.1 ps | signoff-eco-3, signoff-5 |
| ECO: release 1.0 cells moved, cells added | none moved; at most 400 added | 0 moved, 306 added, 26 removed, 0 resized | signoff-eco-3 frozen and goals |
| ECO: ports, pins, pin order, outline, clock tree | as release 1.0 | unchanged (6 new clock sinks listed) | signoff-eco-3 frozen, eco-check-abstract |
| Port budgets, drivers, loads, derates | as the locked limits | sdc, constrained, exceptions pass | signoff-5 |
| Core-clock skew, SS / FF | 80 ps | 1.1: 36.0 / 30.6 ps; 1.0: 35.8 / 30.6 ps | check-targets on each layout |
| Insertion delay, SS / FF | 350 ps | 1.1: 271.4 / 169.5 ps; 1.0: 271.1 / 169.5 ps | check-targets |
| Clock-pin slew at TT | 60 ps | 28.2 ps | signoff-eco-3, signoff-5 |
| Sustained throughput on the workload | 0.8 x 8 = 6.4 products per cycle | 7.865 (0.983 of peak) | bench `+test=workload`, signoff-eco-3, signoff-5 |
| Reduction-bus latency | exactly 2 cycles | 2 cycles, every cycle of every run | bench, signoff-eco-3, signoff-5 |
| SLVT share | at most 28% of cells | 5.6% | check-targets on the layouts of release-1.1 and signoff-5 |
| Static IR drop | 3% per rail | 1.53% VSS, 1.33% VDD (10.7 and 9.3 mV), an estimate | signoff-eco-3, signoff-5 |
| Power on the workload at TT | none given | 1.1: 108.29 mW; 1.0: 108.27 mW | signoff-eco-3, signoff-5 |
| Starting utilization, outline | 52%, 1.3:1, die area fixed at freeze | 51.9%, die 210.816 x 162.000 um (1.301:1, 34,152 um2) | check-targets, signoff-eco-3 and signoff-5 goals |
| Reserved M6/M7 tracks, clock trunk layers, cell padding | no violation | 0 / 0 / 0 | check-rules on the layouts of release-1.1 and signoff-5 |
| Signal and supply layers | M1 to M7, M8 and M9 | as specified | check-targets, signoff-eco-3 and signoff-5 routing |
| DRC, LVS, routing | no class beyond a stock block's | pass, 0 router violations | signoff-eco-3, signoff-5 |
| Equivalence, gate simulation, crossings | proved, pass, listed | pass; own equivalence with unknowns strict, pass | signoff-eco-3, signoff-5, equiv-final, eco-equiv in release-1.1 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 1.1: 96.8%, 93.9%; 27 of 30, 19 of 20; 1.0: 96.8%, 94.0%; 27 of 30, 19 of 20 | signoff-eco-3, signoff-5 |
| Size | about 48,000 cells planned | 1.1: 40,755 at synthesis, 49,544 placed; 1.0: 40,004 and 49,264 | signoff-eco-3, signoff-5 |
| Hold cells, release 1.0 | as few as hold needs | 2,958, 174.5 um2 (8,150 on the layout before the closure); the ECO repair added 3 hold buffers | hold-2 and hold-1, `make hold-report`; stop-2 repair log |

The IR and power figures rest on the typical-only Liberty of the memory macros plus the power that the
specification gives for IR analysis, so they are estimates, and so is every timing figure on a macro path.

![Static drop](doc/images/ir_drop.png)

## Power grid

The grid has M1 and M2 rails on the rows, a VDD and VSS strap pair on M5 every 2.56 um that also joins the macros'
M4 supply pins, bundles of two 0.12 um straps on M8 every 5.12 um, and 1.6 um straps on M9 every 10.24 um. Each M5
to M8 riser is a single via on each level, centred between two reserved tracks, and the grid has no M6 or M7
straps. M8 and M9 are the block's supply pins, and your grid must join the M9 straps. The plan derives the pitches
from the drop at the bank 1 accumulators (SpGEMM engine plan, section Power grid), and the Integration notes give
the pins as the LEF shows them.

![M8 and M9 supply straps of run signoff-5](doc/images/supply_grid.png)

*The M8 (horizontal) and M9 (vertical) straps of VDD and VSS on the final layout of run `signoff-5`, drawn by
`make supply-picture`. The M5 straps and the rails are too fine to show at this scale.*

## What is closed and what is open

Closed: the full RTL of every unit with the project's own macro models, the reference model and its
cases, the self-checking bench (12 runs), the four-state reset check, the constraints of both modes,
synthesis, floorplan with every macro's pins on the routing grid, the power grid, placement with 17 stitched
scan chains, clock tree, routing without blockages, the scripted ECO stage, the GDS, the hand-off views with
the abstract read back, the three rule reports, the own target checks, the scan shift simulation of the routed
netlist, equivalence of the routed netlist with no unknown in the RTL, and the whole sign-off.
Release 1.1: the stop at packet boundaries, specified and reviewed (Design review, S1 to S10), its RTL and
bench patches, the ECO stages on the 1.0 database with no 1.0 cell moved, the ECO's own equivalence,
four-state, scan shift, rule and target checks, its views with the abstract and pin order compared with
1.0's, and its whole sign-off. signoff/pending is empty.

Open, with what was seen:

- Three mutants of the first draw survive. Two are unreachable from the ports (the FP32 add's second
  rounding carry at exponent 253, and the dense B slot count, which never passes 9 of 16), and the third (a
  C slot's free bit cleared again inside an open column) changes no output. One control mutant survives
  because sign-off's equivalence proof ran out of time on it, and a separate proof found it equal. The
  reasons are in `runs/mutants.rst`. In the ECO's run (signoff-eco-3) the same three survive, and control
  mutant 111 (ingest_a.sv line 227) survives, which looks equivalent by reading but was not proved
  (`runs/eco-stream-stop.rst`).
- Hold at FF has 6.2 ps, because the repair on the detailed routes aims at +5 ps and sign-off's extraction
  reads about 1 ps less. The hold cells that remain serve mostly scan inputs (1,729 of 2,958), where a chain
  link, stitched by location, runs between registers behind different clock gates or between gated and
  ungated registers. Stitching within clock-gate groups changes the scan netlist, and it was left for a
  later change with its own shift simulation and equivalence runs.
- The bench checks forwarding only through the results, since it may not reach inside the design.
- A stop of the inputs completes only when no started packet waits for data of the other input, and in
  ordinary traffic the A input usually runs ahead into such a wait. STATUS then stays at 0x1 or 0x2, which
  software cannot tell from a slow source (Interface specification, Stopping the inputs).
- The stop bench checks full rate inside a packet after the landing exactly only while the source waits,
  because room is not visible at the ports. Two of its checks (the landing window of 2 to 10 ring_clk periods,
  and the probe input staying closed after the landing) have not been seen to fail on a bad input, and the
  landing fell at the same point, 30 clk cycles after the write, in every run (`runs/eco-stream-stop.rst`).
- The hand-off LEF was checked by geometry and read back against the routed pins, but not used in a
  top-level route, since this repository holds no top. The timing models leave out exceptions with -through
  or -to, because the model writer does not carry them, and the three SPEF files are one extraction, since
  the kit has one set of rules.
- No ATPG was run, since the flow has no ATPG step, so fault coverage of the scan chains is not known. The
  chains are checked by shift simulation only.
- The DRC deck runs on 75 of the die's 374 windows, as sign-off draws them, and the memory macros are black
  boxes in DRC and LVS because the kit has no layout for them.
- The static drop was analysed with sign-off's sources on the block's M9 pins, not with the chip's bumps,
  which the block does not know. Memory timing and power come from typical-only views and are estimates.

## Using the repository

You need the tools of the ASAP7 flow installed as `tools/README.rst` lists them (synthesis, place-and-route,
simulation and equivalence, each reached only through `tools/tools.mk` and `tools/eco.mk`), OpenROAD and KLayout for the
pictures and the GDS merge, ImageMagick (`magick`) for the palette of the layout pictures on this page,
Verilator, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is required.
The kit and the flow scripts are read where they are installed (`$FLOW_HOME/platforms/asap7`); nothing of them is
copied here.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench with coverage and mutants, four-state check, synthesis, floorplan, grid and placement, floorplan check, scan shift, equivalence, early sign-off |
| `make route gds` | clock tree, routing, scripted ECO and the merged GDS |
| `make views` | the hand-off set: GDS, LEF, timing models of both modes, SDC of each mode, netlist, SPEF of each corner, pin order and rule reports, with the checks that read them back |
| `make check-rules check-targets` | the three manufacturability rule reports and the targets that sign-off does not measure |
| `make hold-report` | the hold cells of the final database by endpoint class, with the clock skew of each class |
| `make layout-picture supply-picture` | the two layout pictures of this page, `doc/images/layout.png` and `doc/images/supply_grid.png`, redrawn from the final DEF |
| `make ir-map IR_DIR=DIR` | the drop map of a sign-off IR run in DIR (default `build/signoff/spgemm_engine/ir`), as `doc/images/ir_drop.png`; needs matplotlib |
| `make eco-layout ECO_PATCHES=... ECO_CONFIG=...` | a functional ECO: the patch set applied to a copy in `build/eco/src`, its synthesis, the changed cones, and the ECO stages on the start layout (`ECO_START_DIR`, default `build/flow`) |
| `make eco-views eco-check-rules eco-check-targets eco-equiv eco-scan-shift eco-four-state eco-report` | the hand-off set and the project's checks of the ECO layout, and the timing at the rebuilt register inputs |
| `make signoff` | everything from a clean checkout to GDS, the project's own checks, then `signoff run` on `signoff/spgemm_engine.toml` |
| `make release` | the same prerequisites, then sign-off under `--release`, with the manifest of the hand-off set |

Results go to `build/`, which starts empty. `build/flow/` holds the layout stages' databases, DEFs, reports and
pictures, `build/views/` the hand-off views, `build/signoff/spgemm_engine/` the sign-off report,
`build/signoff/release/` the release run's report and `build/release/manifest.csv` the manifest. An ECO writes
its layout to `build/eco/src/build/flow/` and its views to `build/eco/views/`.

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | the RTL, one module per file, and the project's own models of the four macro types |
| `tb/`, `tests/cases/` | the self-checking testbench, and the cases that `model/gen_cases.py` writes |
| `model/` | the bit-exact reference model and its tests |
| `constraints/` | the SDC of each mode |
| `flow/`, `scripts/` | the layout stages and the project's own checks |
| `eco/` | the stages of a functional ECO on a signed-off database |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the four tools |
