Release 1.6
===========

Release 1.6 is the 13-macro derivative as ``make release OUTLINE=13macro`` built and judged it on a fresh clone
of commit 56305cd, with an empty build folder, at 8 threads for the layout and 14 jobs for sign-off (``make
release OUTLINE=13macro THREADS=8 SIGNOFF_JOBS=14``). The run (release-1.6) took 65 minutes (3,901 s), from 07:26
to 08:31 UTC on 2026-12-25, and ended with exit 0. It ran the model tests, the derivative's design-file check, the
locked release 1.3 bench at 1.0 ns with coverage and mutants on the derivative's RTL, the four-state and macro
clock gate checks, the derivative's bench and RTL checks, synthesis of both builds, and for all three outlines
floorplan and placement with scan, the floorplan check, scan shift and equivalence of the placed netlist and the
early sign-off; then, for the 13-macro derivative, the layout to GDS at 1,000 ps, the views, the rule, spare and
target checks, equivalence and scan shift of the routed netlist, the pin comparison with release 1.5, and
``signoff run --release`` on ``signoff/spgemm_engine_13macro.toml``, followed by the manifest.

The placed and final DEF and the final netlist are byte-identical to those of main's build, which run signoff-1.6
judged with ``--record`` (final DEF SHA-256 f3e2a1d5fc63e646..., placed DEF 4fa8273f98d10408..., final netlist
c12a7eb13a947d9c...). The placed DEF of the standard and compact outlines in the same run equal main's too
(961fb28e041f8a75... and 4935758b57a1f063...).

Checks before sign-off
----------------------

Excerpts of the log, in the order they ran (the floorplan, scan and placed-netlist checks for the standard,
compact and 13-macro outlines):

::

  53 passed in 0.77s
  derivative_design: design_13macro.json is up to date            (the clone's absolute path shortened)
  four_state: PASS
  MACRO GATE PASS (21 gates)
  check_floorplan: 27 passed, 0 failed
  equiv: PASS, standard_place equals the RTL
  check_floorplan: 27 passed, 0 failed
  equiv: PASS, compact_place equals the RTL
  check_floorplan: 27 passed, 0 failed
  equiv: PASS, 13macro_place equals the RTL
  check_abstract: PASS
  check_rules: 0 violations in all
  spare: PASS, 494 spare cells as placed, tied and open
  check_targets: 10 passed, 0 failed
  equiv: PASS, 13macro_final equals the RTL
  scan_shift: all 17 chains passed
  check-pins: pin order equal to reference/release-1.5
  lef_pins: PASS 2047 pin shapes equal to reference/release-1.5/lef_pins.csv, in the same order

Sign-off under the release bars
-------------------------------

::

  PASS  slack        36 of 36 items passed, 109 s
  PASS  lvs          7 of 7 items passed, 140 s
  PASS  bench        16 of 16 items passed, 577 s
  PASS  routing      6 of 6 items passed, 764 s
  PASS  coverage     3 of 3 items passed, 769 s
  PASS  power        4 of 4 items passed, 802 s
  PASS  drc          3 of 3 items passed, 810 s
  PASS  ir           2 of 2 items passed, 880 s
  PASS  gatesim      24 of 24 items passed, 906 s
  PASS  mutants      2 of 2 items passed, 1082 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       3 of 3 items passed, 292 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... die_area_um2=28046 core_area_um2=26605 cell_area_um2=7544.9 wire_length_um=4.8434e+05 power_mw=61.249 period_ns=1 setup_slack_ns=0.089651 hold_slack_ns=0.006862 ...
  SIGNOFF PASS spgemm_engine_13macro: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  manifest: build/13macro/release/manifest.csv written, 18 files

The figures equal those of signoff-1.6: setup +89.7 ps at SS, hold +6.9 ps at FF in both modes, power 61.25 mW
on the workload at TT, cell area 7,544.9 um2, die 190.944 x 146.880 um, static drop 0.47%, mutants 27 of 30 and
19 of 20, the three stream-stop faults caught.

Hand-off set
------------

The manifest (``build/13macro/release/manifest.csv``, commit 56305cd, tree clean) lists 18 files: the GDS, the
LEF with the reserved tracks open, the netlist, the pin order, the SPEF of each corner (one extraction rule set,
so the three files are equal), the SDC of both modes, the Liberty models of func at SS, TT and FF and of shift at
SS and FF, all written at the 1 GHz constraints, the three rule reports and the release report:

::

  file,bytes,sha256 (first 16 digits)
  build/13macro/views/spgemm_engine.gds,84871370,5e7f344ba59795cf
  build/13macro/views/spgemm_engine.lef,431788,cf1b29c516604539
  build/13macro/views/spgemm_engine.v,10211447,c12a7eb13a947d9c
  build/13macro/views/pin_order.csv,85926,675d95bbaad5ee08
  build/13macro/views/spgemm_engine_ss.spef,68271768,cb3c3fffb5ee5575
  build/13macro/views/spgemm_engine_tt.spef,68271768,cb3c3fffb5ee5575
  build/13macro/views/spgemm_engine_ff.spef,68271768,cb3c3fffb5ee5575
  build/13macro/views/spgemm_engine_func.sdc,914872,44474f6964cbf517
  build/13macro/views/spgemm_engine_shift.sdc,996378,67c8c677fcf1aa76
  build/13macro/views/spgemm_engine_func_ss.lib,5272471,b9a6cce9978ecc06
  build/13macro/views/spgemm_engine_func_tt.lib,5231420,85238da8f8749a46
  build/13macro/views/spgemm_engine_func_ff.lib,5157972,3609370bff25824a
  build/13macro/views/spgemm_engine_shift_ss.lib,2793378,8725edba7ea52335
  build/13macro/views/spgemm_engine_shift_ff.lib,2715203,aa044e08ead142a3
  build/13macro/views/rule_reserved_tracks.rpt,152,8bc52cae491058dc
  build/13macro/views/rule_clock_trunks.rpt,186,5e7a130bf3c306e9
  build/13macro/views/rule_cell_padding.rpt,145,5ee3d3ba4f127a23
  build/13macro/release/signoff/report.json,67735,650f25ea0c3565ae

Not run in the release
----------------------

The release run builds only the 13-macro layout to GDS. Releases 1.5 and 1.4 were rebuilt on main (run
regress-1.6), not in this run. The bench, coverage and mutants of the 14-macro RTL ran in run rtl-1.6 and run in
``make ci``, not here.

The set was handed off again in run release-1.6b (commit df6f076, ``runs/checks-1.6b.rst``) with the rule reports
of the mended rule check; the layout, netlist and other views are the same.
