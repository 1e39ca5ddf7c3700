Open items
==========

These items are open in release 1.6 (the 13-macro derivative), release 1.5 (the compact outline) and the standard
outline of release 1.4 as main now builds it, each with what was seen and why it stays. The README lists them in
one line each.

Release
-------

- None. Release 1.6 has SIGNOFF PASS with ``--record`` (run signoff-1.6) and under ``--release`` on a fresh clone
  (run release-1.6, runs/release-1.6.rst). Its first whole sign-off (signoff-1.6a) had failed DRC on two
  V0.M1.AUX.3 markers, which the final stage now clears. Release 1.5 keeps its SIGNOFF PASS runs (signoff-1.5,
  release-1.5) and builds from main byte for byte (run regress-1.6).

Goals
-----

- Release 1.6 meets every goal of its configuration and of the project's checks, the hold cells included (868,
  46 on scan inputs). Its clock skew over all sinks, macro clock pins included, is 75.1 ps at SS against 80 ps,
  a margin of 4.9 ps set by the dense B clock pins, which come 30 ps before the earliest register. Its insertion
  delay is 329.9 ps at SS against 350 ps, since the tree's skew bound of 25 ps made the tree about 50 ps longer.
  Record: 13-macro derivative layouts.
- Release 1.5 (compact): the hold cells total 2,299 against the bound of 1,500, 53 of them on scan inputs (bound
  100, met), on the release layout (runs compact-10 and compact-11). 810 of them serve paths to output ports;
  run porthold-1 traced them to clock skew against the port budget's reference: the C output registers and the
  second bus stage are clocked about 57 ps before the register nearest the mean arrival (22 and 16 ps in the
  standard layout), and a clock delay for them would move most cells onto their inputs (hold slack +28 ps at the
  median on the C registers) and leave the total above 1,500. Run trace-1.6 has since found both causes: the
  SRAM clock gates share their nets with the north-tier register-file gates (710 cells against 272), and the
  reference register is picked before the stage has wires, which fell on a register clocked 26 ps after the mean
  (802 of the port cells). Release 1.6 applies both fixes, and release 1.5 keeps its signed-off layout. Three
  attempts in release 1.5: the restitch on the first placement
  (compact-4, 1,224 and 21, but hold -1.1 ps at FF and a trunk wire below M6), the stitch after global placement
  on the release placement (compact-7, routing stage stopped at hold -8.0 ps), and delay cells at the C and scan
  output ports (compact-8, 71 slew misses). Best releasable figure: 2,299 and 53, the same on the release layout
  (compact-11, ``make hold-report OUTLINE=compact``, which fails on the total). Record: Compact derivative
  layouts.
- Standard outline: hold cells on scan inputs miss the bound of 100, with 197 on the release 1.4 layout (run
  speed-7, total 1,180 within the bound of 1,500). The restitch by clock leaf met both bounds (970 and 29,
  restitch-3) but kept setup at +25.3 ps at sign-off, under the goal of 30 ps, and three repairs of that setup
  failed in routing (speed-4 sizing, speed-5 threshold swaps, speed-6 a larger margin on the global routes). The
  standard outline keeps the stitch after global placement (setting scan_restitch_by_leaf 0).

Function and bench
------------------

- The ID register keeps 0x53470208 of releases 1.1 to 1.6, because the locked bench checks it, so software cannot
  tell releases 1.2 to 1.6 apart by a register. Releases 1.3 to 1.6 behave the same at every port, and the
  Integration notes (Changes in release 1.4) say how a driver tells 1.2 from the later releases.
- Three mutants of the sign-off draw survive as in earlier releases (fp32_add.sv:192, ingest_b.sv slot_room,
  isect_sched.sv:159), each argued unreachable or without effect in runs/mutants.rst. The top-level proofs of
  slot_room and isect_sched (run mutant-1.4, 4 threads and 1,800 s a direction) and the earlier ones of
  fp32_add gave no answer, so none of the three is proved. No test can reach them, so none was added.
- Survivor 19 is caught by the config_cut run of design.json from release 1.5 (run stop19-1), but the kill rests
  on where one stop lands: 10 of the 12 runs catch it with the same extension, and a change of bench, seeds or
  RTL that moves that stop could lose it. It no longer rests on which pool case a simulator draws: the run's case
  folder holds all six, and the project's simulator, which draws fp_align, catches the mutant in the same run
  (run twelfth-1).
- The stop bench checks full rate inside a packet after the landing exactly only while the source waits,
  because room is not visible at the ports.
- The bench checks forwarding only through the results, since it may not reach inside the design; the same-key
  write distances and the macro clock gates are counted by ``make key-distance`` and ``make macro-gate``, which
  may.
- The bound of a stop was used up to 94.3% in the review's benches, in a case of long runs of rows with J = 0
  made of empty present tiles (Design review, S13-5). A change that lengthens the A occupancy count would break
  it, and the bench's own cases come less close.
- The fp_cancel run (+test=backpressure +seed=19 +case=fp_cancel), which catches a fault of the FP32 add's flush
  compare that the twelve runs pass, is not one of sign-off's bench runs: sign-off takes twelve at most and all
  twelve are in use, and the locked bench's directed runs play a fixed list of case names. Sign-off's coverage
  and mutant checks therefore do not count it, and the release run does not play it. ``make bench-extra-faults``
  plays it in CI in the project's simulator, with the fault planted, for both design files (run cancel-1), and
  run cancel-3 played it once in sign-off's simulator on copies. An ``[[extra_bench]]`` entry would count it for
  coverage and mutants outside a release only, and sign-off's bench check does not play an extra bench (run
  xbench-1), so none was added and the signed-off configurations stay as they are. Record: Cancellation near the
  flush threshold.
- No case holds a sum that loses one bit with the larger operand at exponent 2, just above the rounding path's
  flush bound (exponent at most 1, which fp_special reaches in 8 adds), so a fault that moved that bound up by one
  would show in no case (run cancel-6, a count in the reference model). Reason: the work on the flush compare of
  a cancellation added no case for the rounding path, and no such fault was planted.

Layout
------

- In the 13-macro layout the two final-stage moves routed together left the trunk pass with 6 violations in the
  lanes, far from both cells, at every pair of offsets tried, while each move alone left none. The final stage
  routes the second move after the first (setting last_fix_moves_late). Why the pair fails was not traced,
  because that second round clears the violations (run lastfix-4).
- The port budgets' reference register is picked on the stage's wires only in the 13-macro layout. Releases 1.4
  and 1.5 keep the pick made before any wire exists, and the 802 delay cells on release 1.5's output-port paths
  come from it (run trace-1.6). Changing it there would change those layouts, which are signed off as they are.
- Why the compact tree builder put its root beside the clock pin, about 10 ps earlier than the standard tree, was
  not found (run trace-1.6); the 13-macro tree meets its targets with the tighter skew bound, so it was not
  pursued.
- The routing stage now ends clean (run routeclean-1), but why the router reported four s_axis_b input pins on
  the north edge as walled in during the call that left the violations was not found.
- The spare groups of the compact outline cannot stand in the pair channels beside the register files, so the
  north ends of those channels are up to 46.1 um from a group (run compact-9).
- The reduction bus of the compact outline leaves its pin's M6 track in most segments, and 221 of its input delay
  cells stand in the rows between the A macros (review row C15-4); timing is met.
- Why a threshold swap of 24 cells in place left the final stage's router with 2,049 M1 violations on cells
  that it did not touch (speed-5) was not traced. The compact layout needed no swap. The restitch trials of
  release 1.4 ran on a working copy.
- Which of the 55 nets rerouted by the release 1.3 ECO couples into clknet_leaf_2_clk, whose extra 0.42 fF
  moved the worst setup path by 0.7 ps, was not traced (runs/speed-grade.rst).

Layout and hand-off
-------------------

- The hand-off LEF was checked by geometry, read back against the routed pins and compared with release 1.0,
  but not used in a top-level route, since this repository holds no top. The timing models leave out
  exceptions with -through or -to, and the three SPEF files are one extraction, since the kit has one set of
  rules.
- No ATPG was run, since the flow has no ATPG step. The chains are checked by shift simulation only.
- The DRC deck runs on 75 of the die's 374 windows, as sign-off draws them, and the memory macros are black
  boxes in DRC and LVS because the kit has no layout for them.
- The static drop was analysed with sign-off's sources on the block's M9 pins, not with the chip's bumps.
  Memory timing and power come from typical-only views and are estimates, and 33 mW of the power is the
  specification's fixed macro estimate.
- The spare groups were fixed after global placement, not before it, because two builds with them fixed before
  global placement could not clear the clock trunks in the ingest channel (SpGEMM engine plan, Spare cells).
- ``make check-rules-faults``, which shows the rule check failing on two broken copies of the routed layout, needs
  a routed layout, so CI does not run it; it was run on the release 1.6 layout only (run rulefaults-1).
- The Interface specification's bounds on the configuration landing and the snapshot age, metastable synchronizer
  stages included, come from a count of the RTL (runs bounds-1.6b and bounds-1.6c). No test injects late
  synchronizer stages, and the locked bench runs without them, so no test checks those bounds in their late
  cases. A probe simulation of the configuration crossing, not part of the repository, reached its bounds with
  late stages drawn at random (bounds-1.6c); the snapshot crossing was not probed.
- The locked bench reads STATUS from 22 ring_clk periods after the write done, while the Interface specification
  now counts 23, because a write executed after a core reset before the configuration has landed can need a
  second handshake. In that case STATUS reads 0x3 before and after a STREAM_EN = 0 value lands, so the bench's
  stop checks are not affected; this rests on a reading of the RTL (bounds-1.6c), and the locked bench was not
  changed.
- The rule reports in the hand-off sets of releases 1.5 and 1.4 come from the rule check before it took the
  macro-gate trunk nets and the taps into account. Both layouts pass the mended check (runs rules-1.6b and
  rules-1.4b, runs/checks-1.6b.rst), but neither release was handed off again, because the layouts and every
  other view are unchanged. Release 1.6 was handed off again with the mended reports (run release-1.6b).
