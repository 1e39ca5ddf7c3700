Release 1.0
===========

Release 1.0 is the engine as `make release` built and judged it on a fresh clone of commit 39a6fc4, with an
empty build folder, at 8 threads. The run took 25 minutes 5 seconds, from 12:45 to 13:10 UTC on 2026-12-23.
It ran the model tests, the bench with coverage and mutants, the four-state check, synthesis, the layout from
the floorplan to GDS, the floorplan, rule and target checks, equivalence of the placed and routed netlists with
the RTL, scan shift of both netlists, the hand-off views with their two read-back checks, and then
`signoff run signoff/spgemm_engine.toml --release`. The views came from the same routed database that the
release run judged, and its final DEF equals that of signoff-5 and signoff-6.

Verdict
-------

::

  check_floorplan: 25 passed, 0 failed
  equiv: PASS, place equals the RTL
  views: check passed
  check_abstract: 1898 signal pins compared by direction, shape, layer, edge, position and order
  check_abstract: PASS
  check_rules: 0 violations in all
  check_targets: 10 passed, 0 failed
  equiv: PASS, final equals the RTL
  scan_shift: PASS
  PASS  mutants      2 of 2 items passed, 457 s
  PASS  ir           2 of 2 items passed, 509 s
  PASS  clocks       16 of 16 items passed, 723 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spgemm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars fail any open item, count only the design's own bench for mutants and plant the faults
marked for a release. signoff/pending is empty, the project has no other bench, and no fault entry, so the
release run judged the same checks as the plain run. Mutants: 27 of 30 and 19 of 20 caught.

Report excerpts
---------------

The three rule reports of the hand-off set, the target check and the abstract check, from the same run:

::

  rule reserved_tracks: 52629 nets and 1900 pins checked against every fourth track of M6 and M7
  violations: 0
  rule clock_trunks: 106 trunk nets with 6739.0 um on M6-M7, 231.5 um below it in jogs up to 1.0 um
  or within 3.0 um of their pins
  violations: 0
  rule cell_padding: 24142 cells with 5 or more signal pins need 1 free site on each side
  violations: 0
  PASS clock_skew_slow: 35.8 ps over 11553 registers (at most 80 ps), latency 216.6 to 252.3 ps
  PASS insertion_delay_slow: 271.1 ps at the latest register (at most 350 ps)
  PASS clock_skew_fast: 30.6 ps over 11553 registers (at most 80 ps), latency 125.1 to 155.7 ps
  PASS insertion_delay_fast: 169.5 ps at the latest register (at most 350 ps)
  PASS slvt_share: 2728 of 48737 cells SLVT, 5.6% (at most 28%)
  views: M6 633 of 633 reserved tracks open, 0 blocked in spgemm_engine.lef
  views: M7 824 of 824 reserved tracks open, 0 blocked in spgemm_engine.lef
  scan_shift: all 17 chains passed

Manifest
--------

`scripts/manifest.py` wrote build/release/manifest.csv after checking that the report holds a passed release
run and that the DEF, GDS and netlist it judged are unchanged. All rows name commit
39a6fc4be8924e9d2b742e8fd951606a55666791 and a clean tree.

::

  file,bytes,sha256
  build/views/spgemm_engine.gds,84738674,37c7d672623ad38c60b8530eb0250664911ba5d2d82df7100e9a552f3065a854
  build/views/spgemm_engine.lef,438672,f473c27c8d93cdd5289923a7f6289300fa63739544ff4f67e02ed37ebdc48237
  build/views/spgemm_engine.v,10308992,645653976d4a0878da928903e6ede8342176efd1bd782d2596cbe73784922579
  build/views/pin_order.csv,86060,50abb40647deadc092ded4707ed4f21c5555d8a9253fb0583eea39af886932bd
  build/views/spgemm_engine_ss.spef,69134400,5a3be46cd21b7865edca1b65c45192bba7c56b05ff252806f10939aae04391b1
  build/views/spgemm_engine_tt.spef,69134400,5a3be46cd21b7865edca1b65c45192bba7c56b05ff252806f10939aae04391b1
  build/views/spgemm_engine_ff.spef,69134400,5a3be46cd21b7865edca1b65c45192bba7c56b05ff252806f10939aae04391b1
  build/views/spgemm_engine_func.sdc,893355,d66e876644e28d3b97faf51053bfede45368e4f0c59f0ac93246a5d18c652236
  build/views/spgemm_engine_shift.sdc,974709,1b0049f2aaba38157384106cb9234462f571a842809e966f8e6fa5c03c2ab9f2
  build/views/spgemm_engine_func_ss.lib,5095678,2f9f249646132c806c50fb4862bb878ba63c080699eec21a3a90c8df83290675
  build/views/spgemm_engine_func_tt.lib,5067235,45fd4d01e2223480c2dda28fa58711b075058535e5de23bfe59427120e1054b9
  build/views/spgemm_engine_func_ff.lib,5307289,7f01e57aad9ae7827aa52d7d1391218aa52c37d3a574146ce0c34915cf43cf68
  build/views/spgemm_engine_shift_ss.lib,2798590,741fcda116369e7d25f2f3dfbe7b25a53b526340a6e124213618c6dfaa46908d
  build/views/spgemm_engine_shift_ff.lib,2979502,dca93ecce55356b90274dd5d51c83e8d5886cd4273c993e11f292fdba33d7155
  build/views/rule_reserved_tracks.rpt,144,56fc79c9077fb672e945bd95eb5bb30b67bab6a8820ef96aa8ae94d9770410f4
  build/views/rule_clock_trunks.rpt,178,6bb465b6dfe9c6524e8b621813aa1a51f510a92ee05db618f20f19b397f10a0f
  build/views/rule_cell_padding.rpt,137,959dbdfcf072c466c6a3a989d400c6aa842d6f340c6b6fd7bcff7b7a1931fd24
  build/signoff/release/report.json,64019,6bfc9c5b32a1f8a988d67dd4a1fc3f567ad01ee79fc0f780e13638bf08a5ac82

The three SPEF files are equal, because the kit has one set of extraction rules.

Not run or not complete
-----------------------

- No ATPG, so the fault coverage of the 17 scan chains is not known. Scan shift was simulated on both
  netlists.
- No top-level route of the abstract, and no comparison of the timing models with flat timing inside a top.
- Sign-off's RTL check proved 38,253 compare points less 254 in the ingest units' ones counters, which rest
  on 20,000 random cycles. The count moves from run to run with the proof's time limits: a make signoff of
  commit ff2a5af from a clean checkout on another machine left 426 points to the random cycles, among them
  u_acc_ctrl.drain_written_stage[0] and the ingest ones counters. Both runs passed the check. The project's
  own equivalence of the routed netlist with the RTL is a full proof with unknowns strict.
- The DRC deck ran on 75 of the die's 374 windows, and the memory macros are black boxes in DRC and LVS.
- Memory timing and power come from typical-only views, so macro paths, power and drop are estimates.
