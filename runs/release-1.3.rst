Release 1.3
===========

Release 1.3 is the engine as ``make release`` built and judged it on a fresh clone of commit 1ca4515, with an
empty build folder, at 8 threads for the layout and 14 jobs for sign-off (``make release THREADS=8
SIGNOFF_JOBS=14``). The run took 82 minutes (4,923 s), from 06:45 to 08:08 UTC on 2026-12-24, and ended with exit 0. It ran everything that the release 1.2 run ran
(model tests, the bench of release 1.2 with coverage and mutants, four-state and macro clock gate checks, the
layout of release 1.2 to GDS, its checks, equivalence, scan shift, views and pin comparison), the ECO's bench,
the metal-only ECO on that layout with its GDS, views and checks (spares, rules, targets, equivalence in two
steps, scan shift, four-state, macro clock gates, timing of the rebuilt inputs, pins against release 1.0), and
then ``signoff run --release`` on both configurations, each followed by its manifest.

The release 1.2 final DEF and the ECO's final DEF and netlist are byte-identical to those of main's build, which
run signoff-1.3 judged (SHA-256 6ed90fa3a17cd101..., 47c76ca4908901af... and c2a464da080cc5a2...).

Release 1.2 under the release bars
----------------------------------

::

  check_rules: 0 violations in all
  spare: PASS, 494 spare cells as placed, tied and open
  check_targets: 10 passed, 0 failed
  equiv: PASS, final equals the RTL
  scan_shift: PASS
  check-pins: pin order equal to release 1.0
  lef_pins: PASS 2063 pin shapes equal to reference/release-1.0/lef_pins.csv, in the same order
  PASS  bench        16 of 16 items passed, 673 s
  PASS  mutants      2 of 2 items passed, 868 s
  PASS  faults       2 of 2 items passed, 246 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spgemm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  manifest: build/release/manifest-1.2.csv written, 18 files

ECO checks before sign-off
--------------------------

The second equivalence line names the patched synthesis netlist, which the log gives by its absolute path; the
excerpt shows it from the clone's root.

::

  spare: PASS, 494 spare cells as placed, 26 of them connected as the ECO lists and the rest tied and open
  check_rules: 0 violations in all
  check_targets: 10 passed, 0 failed
  equiv: PASS, synth equals the RTL
  equiv: PASS, final equals the build/eco/src/build/synth/spgemm_engine.v
  scan_shift: PASS
  four_state: PASS
  MACRO GATE PASS (22 gates)
  eco_report: slow_func: setup 50.9 ps, hold 175.8 ps at the rebuilt inputs
  eco-check-pins: pin order equal to release 1.0
  lef_pins: PASS 2063 pin shapes equal to reference/release-1.0/lef_pins.csv, listed in another order

The ECO under the release bars
------------------------------

::

  PASS  slack        36 of 36 items passed, 142 s
  PASS  frozen       4 of 4 items passed, 166 s
  PASS  equiv        6 of 6 items passed, 190 s
  PASS  bench        16 of 16 items passed, 746 s
  PASS  coverage     3 of 3 items passed, 1002 s
  PASS  gatesim      24 of 24 items passed, 1048 s
  PASS  mutants      2 of 2 items passed, 1206 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       1 of 1 items passed, 386 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... cell_area_um2=7451.1 ... power_mw=58.246 ... setup_slack_ns=0.03513 hold_slack_ns=0.008415
  SIGNOFF PASS spgemm_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels
  manifest: build/release/manifest.csv written, 18 files

The frozen check kept base layers, pins, pin order and outline of the release 1.2 DEF, and the goals held 0
cells added, removed and moved and 55 nets rerouted. The record check compared the figures with those of
signoff-1.3 and found them within 2%. The manifest rows name commit 1ca451510b24 and a clean tree; the ECO GDS
has SHA-256 9a55af07b2b7..., the ECO LEF c071a42c4320....

Not met
-------

``make hold-report`` is not part of the release run; the layout is release 1.2's, with 1,692 hold cells, 288 on
scan inputs, against the bounds of 1,500 and 100. Mutant 19 of the draw (B_CLOSED without its term for beats
held by A) survives and is not equivalent; the other survivors are those of earlier releases
(runs/mutants.rst).

Hand-off set
------------

The set of release 1.3 is in build/eco/views/, written from the ECO database, with build/release/manifest.csv.
Its LEF pin shapes and pin order equal release 1.0's, with the PIN blocks listed in another order. The set of
release 1.2 stays in build/views/ with build/release/manifest-1.2.csv.

Later commits change only documents and records.
