Release 1.2
===========

Release 1.2 is the engine as ``make release`` built and judged it on a fresh clone of commit c27d824, with an
empty build folder, at 8 threads. The run took 39 minutes 45 seconds, from 01:03 to 01:47 UTC on 2026-12-24.
It ran the model tests, the locked bench with coverage and mutants, the four-state check, synthesis, the layout
to GDS, the floorplan, rule, spare and target checks, equivalence and scan shift of the placed and the routed
netlist, the early sign-off, the hand-off views with their read-back checks, the comparison of the pins and pin
order with release 1.0, and then ``signoff run --release``, followed by the manifest. The final DEF and netlist
are byte-identical to those of run signoff-1.2, whose ``--record`` wrote runs/signoff.csv.

Verdict
-------

::

  check_floorplan: 26 passed, 0 failed
  check_rules: 0 violations in all
  spare: PASS, 494 spare cells as placed, tied and open
  PASS utilization: 50.7% at the start (target 52%), 53.4% routed with 7426.4 um2 of cells, 174.1 um2 of taps and 9796.2 um2 of macros
  PASS slvt_share: 1805 of 48267 cells SLVT, 3.7% (at most 28%)
  PASS clock_skew_slow: 60.4 ps over 11557 registers (at most 80 ps), latency 199.9 to 260.2 ps
  PASS insertion_delay_slow: 283.6 ps at the latest register (at most 350 ps)
  PASS clock_skew_fast: 40.2 ps over 11557 registers (at most 80 ps), latency 117.5 to 157.7 ps
  PASS insertion_delay_fast: 171.5 ps at the latest register (at most 350 ps)
  check_targets: 10 passed, 0 failed
  equiv: PASS, final equals the RTL
  scan_shift: PASS
  check_abstract: PASS
  check-pins: pin order equal to release 1.0
  lef_pins: PASS 2063 pin shapes equal to reference/release-1.0/lef_pins.csv
  PASS  bench        16 of 16 items passed, 627 s
  PASS  rtl          7 of 7 items passed, 683 s
  PASS  power        4 of 4 items passed, 778 s
  PASS  mutants      2 of 2 items passed, 919 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       2 of 2 items passed, 222 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spgemm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  manifest: build/release/manifest.csv written, 18 files

The target check counts 7,426.4 um2 of cells without the 24.7 um2 of tie cells, which sign-off counts in its
7,451.1 um2. The goals check holds the locked die area and the two goals of this release, power_mw at most 102.9 (67.47)
and cell_area_um2 at most 7,836 (7,451.1). The faults check planted the two stop faults of the bench and saw
the bench fail on each. signoff/pending is empty. The record check compared the run's figures with those of
signoff-1.2 and found them within 2%.

Not met
-------

``make hold-report`` is not part of the release run. On this layout (the same DEF as signoff-1.2) it counts
1,692 hold cells, 288 of them on scan inputs, against the plan's bounds of 1,500 and 100, and fails. The causes
and the attempts are in runs/power-recovery.rst.

Hand-off set
------------

The set is in build/views/. Its LEF and pin order have the same SHA-256 as those of release 1.0
(runs/release-1.0.rst), so the pins are equal byte for byte. The netlist, SPEF, timing models, SDC, GDS and
rule reports are new.

Manifest
--------

``scripts/manifest.py`` wrote build/release/manifest.csv after checking that the report holds a passed release
run and that the DEF, GDS and netlist it judged are unchanged. All rows name commit
c27d82482a6938619cdde4a2c053cc8d1057b86f and a clean tree.

::

  file,bytes,sha256
  build/views/spgemm_engine.gds,83964610,85a3e85bfa4499210633bc85a16e057392663fa5644b164c228f3d41d8654a43
  build/views/spgemm_engine.lef,438672,f473c27c8d93cdd5289923a7f6289300fa63739544ff4f67e02ed37ebdc48237
  build/views/spgemm_engine.v,10183381,fd0c9cb97b755f4877ae6ab6ad1c24fe490b67b3765c9d6315d6fc0dd11383f4
  build/views/pin_order.csv,86060,50abb40647deadc092ded4707ed4f21c5555d8a9253fb0583eea39af886932bd
  build/views/spgemm_engine_ss.spef,67918456,9fbd7231b788d78b037cc2aae4ba992cd47b8f994f3a0ccc67b99d6e3ca53c9b
  build/views/spgemm_engine_func_ss.lib,4961856,27e07d4701710f35b5bc69ffb71767eaa5754e7d6e2b5c265935ec6d3869f771
  build/views/spgemm_engine_func_tt.lib,5068572,4b273b3ce5cb092bee02c390762514020ccba9aeed24cee2390762dba4c4742b
  build/views/spgemm_engine_func_ff.lib,5195225,970337986fea3a40912f9aab9036032dfd7786d61c1fdfe700d397bae3db703d
  build/signoff/release/report.json,65954,8b1a7634fba883485d4606a73f2070518c8d331a61023a7d747c60202a820e16

The manifest has 18 rows. The three SPEF files are one extraction and share a hash, since the kit has one set
of RC rules, and the rows left out above are the shift-mode models, the two SDC files and the rule reports.

Later commits change only documents and records.
