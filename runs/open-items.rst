Open items
==========

These items are open in release 1.2, each with what was seen and why it stays. The README lists them in one
line each.

Goals of release 1.2
--------------------

- Hold cells on scan inputs stay above the bound of 100. The chains follow the clock-gate groups and cross a
  group boundary at 80 links, but most of the remaining cells serve links inside the ungated group, between
  clock-tree branches that split just below the root, which the stitch cannot know before the tree is built.
  Four orderings were tried (runs/power-recovery.rst); the best gave 175 on the base netlist (run scan-1),
  and the release layout has 288 (run signoff-1.2). Stitching the
  ungated flops after the clock tree, by leaf, is the next step.
- The release layout has 1,692 hold cells against the bound of 1,500 (run signoff-1.2, ``make hold-report``).
  The gated RAMs' inputs and the paths between registers took more cells than on the base layout, and this was
  not looked into for lack of time before the release run. The best figure is 1,456 (run scan-1).
- The area recovery on the routed database (down-sizing and threshold swaps) was taken out, because on the
  full layout it disturbed the clock trunks and took the setup from +24.6 to -49.1 ps (run int-1). Standard-cell leakage at TT is 0.04 mW,
  so no threshold-voltage lever is open for power.

Function and bench
------------------

- A stop of the inputs completes only when no started packet waits for data of the other input, and in
  ordinary traffic the A input usually runs ahead into such a wait. STATUS then stays at 0x1 or 0x2, which
  software cannot tell from a slow source (Interface specification, Stopping the inputs). The spare cells of
  release 1.2 are placed for its fix as a metal-only ECO.
- The stop bench checks full rate inside a packet after the landing exactly only while the source waits,
  because room is not visible at the ports. The landing check of the stop sweep cannot be the only check that
  catches a late landing, since the stop monitor fails in the same cycle (runs/bench-faults.rst).
- Control mutant 111 (ingest_a.sv line 227) is not equivalent: a row over capacity with tuser = 1 on a value
  beat parts the outputs, and the locked bench has no such case (runs/mutants.rst). Three mutants of the first
  draw survive: two are unreachable from the ports and one changes no output.
- The bench drops accumulator writes at same-key distances of 3 to 5 only a few times a run, so the write rule
  of the memory clock gating is checked there mainly by the review's differential simulations (Design review,
  R12-4). No check names a single macro clock gate that stays open (R12-5).
- Under the four-state simulator every bench run reports an unknown ring control output at about 34 ns, on the
  release 1.1 and 1.2 RTL alike, while sign-off's two-state bench passes (R12-10, run review-1.2). It is not
  caused by the 1.2 change and was not looked into in this release.
- The bench checks forwarding only through the results, since it may not reach inside the design.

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
