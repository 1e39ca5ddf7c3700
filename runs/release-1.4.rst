Release 1.4
===========

Release 1.4 is the engine as ``make release`` built and judged it on a fresh clone of commit 3536357, with an
empty build folder, at 8 threads for the layout and 14 jobs for sign-off (``make release THREADS=8
SIGNOFF_JOBS=14``). The run took 60 minutes (3,618 s), from 16:22 to 17:23 UTC on 2026-12-24, and ended with exit 0. It ran the
model tests, the locked release 1.3 bench at 1.0 ns with coverage and mutants, the four-state and macro clock gate
checks, synthesis, floorplan and placement with scan, the floorplan check, scan shift and equivalence of the placed
netlist, the early sign-off, the layout to GDS at 1,000 ps, the views, the rule, spare and target checks,
equivalence and scan shift of the routed netlist, the pin comparison with release 1.0, and then ``signoff run
--release`` on ``signoff/spgemm_engine_1ghz.toml``, followed by the manifest.

The placed DEF and the final DEF are byte-identical to those of main's build, which run signoff-1.4 judged (final
DEF SHA-256 975451926b41a694..., final netlist d6540932c2deab21...).

Checks before sign-off
----------------------

::

  check_floorplan: 26 passed, 0 failed
  equiv: PASS, place equals the RTL
  four_state: PASS
  macro_gate: PASS
  check_rules: 0 violations in all
  spare: PASS, 494 spare cells as placed, tied and open
  check_targets: 10 passed, 0 failed
  equiv: PASS, final equals the RTL
  scan_shift: PASS
  check_abstract: PASS
  check-pins: pin order equal to release 1.0
  lef_pins: PASS 2063 pin shapes equal to reference/release-1.0/lef_pins.csv, in the same order

Sign-off under the release bars
-------------------------------

::

  PASS  bench        16 of 16 items passed, 753 s
  PASS  mutants      2 of 2 items passed, 1265 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       3 of 3 items passed, 453 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spgemm_engine_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  manifest: build/release/manifest.csv written, 18 files

The hand-off set in the manifest (build/release/manifest.csv) holds the GDS, the LEF, the Liberty models of func
at SS, TT and FF and of shift at SS and FF, all written at the 1 GHz constraints, the netlist, the SPEF of each
corner, the SDC of both modes, the pin order and the three rule reports, with the release report.

Not part of the release run: ``make hold-report``, which fails on this layout (197 hold cells on scan inputs,
bound 100; runs/open-items.rst), and ``make key-distance``, which passed on main's build. The lines_wait run
counts for mutants and coverage only outside the release bars, so the release judges the draw on the twelve runs
of design.json.
