Release 1.5
===========

Release 1.5 is the compact derivative as ``make release OUTLINE=compact`` built and judged it on a fresh clone of
commit 9151bf9, with an empty build folder, at 8 threads for the layout and 14 jobs for sign-off (``make release
OUTLINE=compact THREADS=8 SIGNOFF_JOBS=14``). The run (release-1.5) took 62 minutes (3,748 s), from 01:45 to 02:48
UTC on 2026-12-25, and ended with exit 0. It ran the model tests, the locked release 1.3 bench at 1.0 ns with
coverage and mutants, the four-state and macro clock gate checks, synthesis, and for both outlines floorplan and
placement with scan, the floorplan check, scan shift and equivalence of the placed netlist and the early
sign-off; then, for the compact outline, the layout to GDS at 1,000 ps, the views, the rule, spare and target
checks, equivalence and scan shift of the routed netlist, the pin comparison with release 1.0 and the plan, and
``signoff run --release`` on ``signoff/spgemm_engine_compact.toml``, followed by the manifest.

The placed and final DEF and the final netlist are byte-identical to those of main's build, which run
signoff-1.5 judged with ``--record`` (final DEF SHA-256 3842c3c6f3d1aa8f..., placed DEF 4935758b57a1f063...,
final netlist 7d823198e105f79a...). The standard outline's placed DEF of the same run equals main's too
(961fb28e041f8a75...).

Checks before sign-off
----------------------

Excerpts of the log, with the outline added in parentheses where the line does not name it:

::

  53 passed in 1.31s
  four_state: PASS
  MACRO GATE PASS (22 gates)
  check_floorplan: 26 passed, 0 failed          (standard)
  equiv: PASS, standard_place equals the RTL
  check_floorplan: 26 passed, 0 failed          (compact)
  equiv: PASS, compact_place equals the RTL
  check_abstract: PASS
  check_rules: 0 violations in all
  spare: PASS, 494 spare cells as placed, tied and open
  check_targets: 10 passed, 0 failed
  equiv: PASS, compact_final equals the RTL
  scan_shift: all 17 chains passed
  pin_plan: abstract 190.944 x 146.880 um
  pin_plan: order, direction, edge and layer of 1898 pins equal to the reference
  pin_plan: 1898 signal pin shapes checked for layer, size and edge, 149 supply straps for layer and width

Sign-off under the release bars
-------------------------------

::

  PASS  slack        36 of 36 items passed, 151 s
  PASS  lvs          7 of 7 items passed, 194 s
  PASS  coverage     3 of 3 items passed, 802 s
  PASS  bench        16 of 16 items passed, 835 s
  PASS  routing      6 of 6 items passed, 854 s
  PASS  power        4 of 4 items passed, 943 s
  PASS  drc          3 of 3 items passed, 1024 s
  PASS  ir           2 of 2 items passed, 1097 s
  PASS  gatesim      24 of 24 items passed, 1193 s
  PASS  mutants      2 of 2 items passed, 1283 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       3 of 3 items passed, 412 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... die_area_um2=28046 core_area_um2=26605 cell_area_um2=7524.5 wire_length_um=4.8287e+05 power_mw=60.496 period_ns=1 setup_slack_ns=0.052148 hold_slack_ns=0.007143 ...
  SIGNOFF PASS spgemm_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  manifest: build/compact/release/manifest.csv written, 18 files

The figures equal those of signoff-1.5: setup +52.1 ps at SS, hold +7.1 ps at FF (func; +9.6 ps in shift),
power 60.50 mW on the workload at TT, cell area 7,524.5 um2, die 190.944 x 146.880 um, mutants 27 of 30 and 19
of 20, the three stream-stop faults caught.

Hand-off set
------------

The manifest (``build/compact/release/manifest.csv``, commit 9151bf9, tree clean) lists 18 files: the GDS, the
LEF, the netlist, the pin order, the SPEF of each corner (one extraction rule set, so the three files are
equal), the SDC of both modes, the Liberty models of func at SS, TT and FF and of shift at SS and FF, all
written at the 1 GHz constraints, the three rule reports and the release report:

::

  file,bytes,sha256 (first 16 digits)
  build/compact/views/spgemm_engine.gds,82944808,803c31c352c99d5f
  build/compact/views/spgemm_engine.lef,431788,cf1b29c516604539
  build/compact/views/spgemm_engine.v,10356294,7d823198e105f79a
  build/compact/views/pin_order.csv,85926,675d95bbaad5ee08
  build/compact/views/spgemm_engine_ss.spef,68718760,43683a73d32a9ecb
  build/compact/views/spgemm_engine_func_ss.lib,4918259,93efc253a36c1ec6
  build/compact/views/spgemm_engine_func_tt.lib,5059254,b5bcece70bef813b
  build/compact/views/spgemm_engine_func_ff.lib,5022332,250d778795625954
  build/compact/views/spgemm_engine_func.sdc,897013,25f1921e94513935
  build/compact/views/spgemm_engine_shift.sdc,978397,db6f7c55be9572e3

Not part of the release run: ``make hold-report OUTLINE=compact``, which fails on this layout (2,299 hold cells
against the bound of 1,500, 53 on scan inputs within 100; runs/open-items.rst), and ``make key-distance``,
which passed on the release 1.5 RTL (run rtl-1.5).
