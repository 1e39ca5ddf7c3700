Open items
==========

These items are open in release 1.3, each with what was seen and why it stays. The README lists them in one
line each. Release 1.3 is a metal-only ECO on the release 1.2 layout, so the goals of release 1.2 below keep the
figures of that layout.

Goals of release 1.2
--------------------

- Hold cells on scan inputs stay above the bound of 100. The chains follow the clock-gate groups and cross a
  group boundary at 80 links, but most of the remaining cells serve links inside the ungated group, between
  clock-tree branches that split just below the root, which the stitch cannot know before the tree is built.
  Four orderings were tried (runs/power-recovery.rst); the best gave 175 on the base netlist (run scan-1),
  and the release layout has 288 (run signoff-1.2). Stitching the
  ungated flops after the clock tree, by leaf, is the next step.
- The release layout has 1,692 hold cells against the bound of 1,500 (run signoff-1.2, ``make hold-report``).
  The release 1.3 ECO adds no cell and cannot move either figure, so both stay until the next layout, whose
  first step is the stitch of the ungated flops after the clock tree, by leaf.
  The gated RAMs' inputs and the paths between registers took more cells than on the base layout, and this was
  not looked into for lack of time before the release run. The best figure is 1,456 (run scan-1).
- The area recovery on the routed database (down-sizing and threshold swaps) was taken out, because on the
  full layout it disturbed the clock trunks and took the setup from +24.6 to -49.1 ps (run int-1). Standard-cell leakage at TT is 0.04 mW,
  so no threshold-voltage lever is open for power.

Function and bench
------------------

- Release 1.3 keeps the ID of releases 1.1 and 1.2 (0x53470208), so a driver cannot tell by the ID whether a
  stop completes in ordinary traffic. The ID bits were left alone to keep the spare change to the stop logic;
  the Interface specification (Stopping the inputs) says how a driver that must work with both waits.
- Three mutants of the sign-off draw survive as in earlier releases (fp32_add.sv:192, ingest_b.sv slot_room,
  isect_sched.sv:159), each argued unreachable or without effect in runs/mutants.rst. Proofs with the
  equivalence checker were tried on the patched RTL (run mutant-1.3) and gave no answer: the whole engine for fp32_add.sv:192
  ended with exit 2 after 646 s, the adder alone in mode settled with exit 2, and isect_sched.sv:159 alone
  differs, because with free inputs a slot can be freed while its column is open, which the engine never does.
  No test can reach them, so none was added.
- The stop bench checks full rate inside a packet after the landing exactly only while the source waits,
  because room is not visible at the ports.
- The bench checks forwarding only through the results, since it may not reach inside the design; the same-key
  write distances and the macro clock gates are counted by ``make key-distance`` and ``make macro-gate``, which
  may.
- The bound of a stop was used up to 94.3% in the review's benches, in a case of long runs of rows with J = 0
  made of empty present tiles (Design review, S13-5). A change that lengthens the A occupancy count would break
  it, and the bench's own cases come less close.

Release 1.3 ECO
---------------

- The equivalence of the ECO netlist with the patched RTL is proved in two steps through the patched synthesis,
  because the direct run found no relation within 12 minutes (run equiv-eco-1, runs/metal-eco.rst).
- The ECO's LEF lists the PIN blocks in another order than release 1.0's, because the ECO database is read from
  DEF. The shapes and the pin order are equal (``make eco-check-pins``).
- The worst setup of the block moved by 0.7 ps to +35.1 ps at SS (run signoff-1.3) on a path that the change
  does not touch; the cause in the clock tree was not traced.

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
