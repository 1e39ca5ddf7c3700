Open items
==========

These items are open in release 1.4, each with what was seen and why it stays. The README lists them in one
line each.

Goals
-----

- Hold cells on scan inputs miss the bound of 100: the release layout has 197 (run speed-7, total 1,180 within
  the bound of 1,500). The restitch of the ungated flops by clock leaf after the tree met both bounds (970 and
  29, restitch-3) but kept setup at +25.3 ps at sign-off, under the goal of 30 ps, and three repairs of that
  setup failed in routing (speed-4 sizing, speed-5 threshold swaps, speed-6 a larger margin on the global routes;
  runs/speed-grade.rst). The setup goal is one of sign-off's, so the release keeps the stitch after global
  placement. Best figure: 29 (restitch-3). The restitch stays in the history of commit 8bdf6d6.

Function and bench
------------------

- The ID register keeps 0x53470208 of releases 1.1 to 1.3, because the locked bench checks it, so software cannot
  tell release 1.4 from 1.3, or either from 1.2, by a register. Releases 1.3 and 1.4 behave the same at every
  port, and the Integration notes (Changes in release 1.4) say how a driver tells 1.2 from the later releases.
- Three mutants of the sign-off draw survive as in earlier releases (fp32_add.sv:192, ingest_b.sv slot_room,
  isect_sched.sv:159), each argued unreachable or without effect in runs/mutants.rst. The top-level proofs of
  slot_room and isect_sched (run mutant-1.4, 4 threads and 1,800 s a direction) and the earlier ones of
  fp32_add gave no answer, so none of the three is proved. No test can reach them, so none was added.
- Survivor 19 of the release 1.3 draw is caught by the lines_wait run, which stands as an extra bench run in
  the sign-off configuration because sign-off takes twelve runs from design.json at most. An extra run does not
  count at a release, so the release bars judge the draw on the twelve runs, where survivor 19 stays alive.
  The lines_wait folder holds the new case under the name key_distance, because the locked bench plays its
  stop cases by name, and it copies only the pool case slot_reuse that the bench has drawn in every run of the
  sign-off's simulator.
- The stop bench checks full rate inside a packet after the landing exactly only while the source waits,
  because room is not visible at the ports.
- The bench checks forwarding only through the results, since it may not reach inside the design; the same-key
  write distances and the macro clock gates are counted by ``make key-distance`` and ``make macro-gate``, which
  may.
- The bound of a stop was used up to 94.3% in the review's benches, in a case of long runs of rows with J = 0
  made of empty present tiles (Design review, S13-5). A change that lengthens the A occupancy count would break
  it, and the bench's own cases come less close.

Layout
------

- The routing stage's router ends its clock-trunk round with 3,283 violations, most of them M1 spacing, which the
  final stage's router clears to none (run speed-2). Only the final database is clean, and the cause in the
  routing stage was not traced.
- Why a threshold swap of 24 cells in place left the final stage's router with 2,049 M1 violations on cells
  that it did not touch (speed-5) was not traced. The restitch trials ran on a working copy.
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
