Release 1.1
===========

Release 1.1 is the engine as `make release` built and judged it on a fresh clone of commit e00c638, with an
empty build folder, at 8 threads. The run took 54 minutes 7 seconds, from 19:21 to 20:15 UTC on 2026-12-23.
It ran everything that the release 1.0 run ran (model tests, the bench with coverage and mutants, four-state,
synthesis, the layout to GDS, the floorplan, rule and target checks, equivalence and scan shift of both
netlists, the 1.0 views and their read-back checks), then the CI part of the ECO (`signoff run --only
lock,design,bench` on the ECO configuration), the ECO from the patched copy to GDS, its views, rule and target
checks, equivalence, scan shift, four-state and endpoint report, and then `signoff run --release` on both
configurations, each followed by the manifest of its hand-off set. The 1.0 final DEF equals that of
release-1.0, and the ECO final DEF equals that of signoff-eco-3.

Verdict
-------

::

  eco: pin order equal to release 1.0
  check_abstract: 1898 signal pins compared by direction, shape, layer, edge, position and order
  check_abstract: PASS
  check_rules: 0 violations in all
  check_targets: 10 passed, 0 failed
  equiv: PASS, final equals the RTL
  scan_shift: PASS
  eco_report: slow_func: setup 146.7 ps, hold 106.4 ps at the rebuilt inputs
  eco_report: fast_func: setup 350.2 ps, hold 43.3 ps at the rebuilt inputs
  SIGNOFF PASS spgemm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  manifest: build/release/manifest-1.0.csv written, 18 files
  PASS  frozen       7 of 7 items passed, 169 s
  PASS  bench        16 of 16 items passed, 426 s
  PASS  gatesim      24 of 24 items passed, 768 s
  PASS  mutants      2 of 2 items passed, 882 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spgemm_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  manifest: build/release/manifest.csv written, 18 files

The lines above the first verdict are those of the ECO's checks (abstract against 1.0, rules, targets,
equivalence, scan shift, endpoints); the 1.0 checks passed as in release-1.0. Both release runs
compared their figures with runs/signoff.csv (record passed), and signoff/pending is empty. The ECO's release
run counts only the patched design's own bench for mutants, and its 12 runs hold the eight stop scenarios.

Hand-off set
------------

The release 1.1 set is in build/eco/views/. Its LEF and pin order are byte-identical to those of release 1.0
(the same SHA-256 as in runs/release-1.0.rst), and the check of the 1.1 abstract against the 1.0 pin order and
the 1.0 routed pins passed, so the pins are equal. The netlist, SPEF, timing models, SDC, GDS and rule reports
are new. `make views` still builds the 1.0 set into build/views/, whose manifest is
build/release/manifest-1.0.csv.

Manifest
--------

`scripts/manifest.py` wrote build/release/manifest.csv after checking that the ECO's report holds a passed
release run and that the DEF, GDS and netlist it judged are unchanged. All rows name commit
e00c638a5865daee34dd5bf638c66091c61ad1fb and a clean tree.

::

  file,bytes,sha256,commit,tree
  build/eco/views/spgemm_engine.gds,85199236,f824dd6dd74c0c1ebf88295f8c7baf0742a77199ccc8934a8e717280db3f4825,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/spgemm_engine.lef,438672,f473c27c8d93cdd5289923a7f6289300fa63739544ff4f67e02ed37ebdc48237,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/spgemm_engine.v,10342559,5e71d603a0958519bb43f9d500781a5e1fa56f20d5d9fd34c562b0a833dd1422,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/pin_order.csv,86060,50abb40647deadc092ded4707ed4f21c5555d8a9253fb0583eea39af886932bd,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/spgemm_engine_ss.spef,69824200,6a50d8cfc702029413a525c62b34140bad6b35faae4481a9df5da6b228dad351,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/spgemm_engine_tt.spef,69824200,6a50d8cfc702029413a525c62b34140bad6b35faae4481a9df5da6b228dad351,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/spgemm_engine_ff.spef,69824200,6a50d8cfc702029413a525c62b34140bad6b35faae4481a9df5da6b228dad351,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/spgemm_engine_func.sdc,893355,ee13f651abf2bdf2e83ed136fccde88b7ef05c12103d2a3149b1d0c56a2beca9,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/spgemm_engine_shift.sdc,974709,bb703aee439ee251face4a9af47946c3eb2938b8100b121868aac9fd7c994c76,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/spgemm_engine_func_ss.lib,5094464,06792455f5b1af4caedfba4632d79610b56cb179acce011b4151fd85fd165bce,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/spgemm_engine_func_tt.lib,5064994,cc75af47db72c6e5299d86753128da34c4c8839e12372d0722fe182dd819c194,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/spgemm_engine_func_ff.lib,5303885,99059eb225f15bc494f13dfca726497a90e00bd01c439453ed21046c229fe59b,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/spgemm_engine_shift_ss.lib,2797004,cc5d3c69c61df48e13812883d94c8b5460c1f3e8b4b93a8d11ace3620db2c071,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/spgemm_engine_shift_ff.lib,2976876,1dc9a4799655a42b0c0d00bf53a68b5a674f7933cba9226d710749225937a5e6,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/rule_reserved_tracks.rpt,146,80c451de747709c3bfe77773436a797ea8588b991ca65ed49c332b21ffc401cc,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/rule_clock_trunks.rpt,180,38d9d260003c4f5a0949625e1e4eb6dc7146fc7de1f695fa3895970939a807d6,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/eco/views/rule_cell_padding.rpt,139,85d64f893f8f018d2abfe14572d41bf4e31dfd2b9e62ae73e74fe86480864cc3,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean
  build/signoff/release_eco/report.json,66777,e256b6faa766c35c4656ba8da8b903fbca7f5386a7677eb6cfb07e8c1ac44519,e00c638a5865daee34dd5bf638c66091c61ad1fb,clean

Open
----

The items that the README lists as open stay open. The ECO adds none that fails: its open points (the stop
that cannot complete while a packet waits for the other input, the bench's view of full rate, two stop checks
not yet seen to fail, and control mutant 111) are in runs/eco-stream-stop.rst.
