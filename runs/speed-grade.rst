Speed grade at 1 GHz
====================

Release 1.4 is the release 1.3 function timed at a core clock of 1,000 ps at SS 0.63 V 100 C, with every other
figure of the specification unchanged: 5% OCV, 33 ps setup and 8 ps hold uncertainty, the port budgets in
picoseconds, the ring clock and scan shift at 100 MHz, and the outline, pins and pin order of release 1.0. This
record gives the timing budget that was drawn up before any change, the plan derived from it, and the first
layouts at the new period.

Fold of release 1.3
-------------------

Commit 702e0ba makes rtl/, tb/ and design.json release 1.2's with the two stop patches of release 1.3 applied. The
files equal the patched copy that release 1.3 was built from, byte for byte, and synthesis of the folded RTL gives
a netlist byte-identical to the release 1.3 patched synthesis (SHA-256 a413a678...), so the two are strictly
equivalent without a separate proof. Run fold-1.4 (``make bench`` at 702e0ba, still at 900 MHz) passed the locked
release 1.3 bench:

======================================  ====================================================
Check                                   Result of run fold-1.4
======================================  ====================================================
lock                                    3 of 3, the 1.3 bench and the 1 GHz limits copied in
bench                                   16 of 16 items, all 12 runs pass, 7.865 products/cycle
coverage                                96.85% of lines, 93.90% of branches
mutants                                 26 of 30 (86.7%), 19 of 20 in control logic (95%)
survivors                               the four of the release 1.3 draw and control mutant 110
======================================  ====================================================

Timing budget
-------------

Two layouts were timed at 1,000 ps before anything was changed, both with ``make timing-budget``
(scripts/timing_budget.tcl and timing_budget.py) at the slow corner with the functional constraints, scan swapped in,
the clock gates, OCV and the 33 ps uncertainty:

- Run budget-1.3: the routed release 1.3 layout (its final DEF and the flow's extraction), nothing rebuilt.
- Run budget-place: the folded RTL synthesized against the 1,000 ps clock and taken through the placement stage
  (ideal clocks, wires estimated from placement).

The release 1.3 layout misses 1 GHz on 263 of its 26,008 endpoints, by at most 86.9 ps (total -7,127 ps). The
placed folded design meets it on every endpoint, by 44.5 ps at the worst.

===============  ================  ================
Slack (ps)       budget-1.3 ends   budget-place ends
===============  ================  ================
below -75        4                 0
-75 to -50       32                0
-50 to -25       96                0
-25 to 0         131               0
0 to 25          241               0
25 to 50         175               2
50 to 100        966               104
100 and more     24,363            25,902
===============  ================  ================

The failing paths of budget-1.3, grouped by class, with the worst path of each class. Depth counts the cells from
the launching register to the endpoint, cells and wires are the summed delays of the data path, and launch and
capture are the clock arrivals at the two registers (all in ps).

==========================================  =====  ======  ======  =====  =====  =====  ======  =======
Class                                       Ends   Worst   TNS     Depth  Cells  Wires  Launch  Capture
==========================================  =====  ======  ======  =====  =====  =====  ======  =======
Lane multiply and FP32 add                  205    -86.9   -6,132  27     972.4  4.8    258.6   210.3
Accumulator read-add-write and forwarding   28     -54.4   -529    25     921.3  5.9    277.3   208.7
Ingest and B expansion                      26     -56.8   -350    19     969.9  6.8    236.5   206.9
Ports (s_axis_b_tvalid to tready)           2      -59.7   -91     7      413.7  28.3   246.6   211.2
Clock gating enables                        2      -15.7   -24     14     785.8  21.2   267.9   152.3
Scheduler                                   0      n/a     0       n/a    n/a    n/a    n/a     n/a
Macro access                                0      n/a     0       n/a    n/a    n/a    n/a     n/a
Reduction bus                               0      n/a     0       n/a    n/a    n/a    n/a     n/a
==========================================  =====  ======  ======  =====  =====  =====  ======  =======

Wires take under 7 ps on every worst path of the core classes, and no path into or out of a macro fails or comes
within 100 ps of failing in either layout. The cells take 92 to 97% of each failing path, and the clock the rest:
the worst lane path is launched 48.3 ps after it is captured, because the gate of the addend registers sits two
buffer levels further down the tree than the gate of the adder registers. Placement at the new period keeps the core classes close together
(lane multiply 44.5 ps, ingest 57.2 ps, accumulator forwarding 61.3 ps, ports 63.6 ps, scheduler and reduction
bus 90.3 ps of slack), with 16 to 21 levels, because synthesis against the 1,000 ps clock builds the adders and
the lane multipliers for the shorter stage.

Levers
------

====================================  ==========================================================  ====
Lever                                 Classes it closes, and why                                  Rank
====================================  ==========================================================  ====
Synthesis and sizing at the new       lane multiply and FP32 add, accumulator forwarding,         1
clock, with the three thresholds      ingest: the cells are 92-97% of every failing path, and
                                      the placed folded design meets 1 GHz by 44.5 ps
Threshold voltage (SLVT at most 28%)  the same classes, where sizing leaves a path short; the     2
                                      release 1.3 layout holds 3.7% SLVT, so the bound leaves
                                      room without a swap stage of its own
Clock tree (skew, useful skew)        the lane paths launched late by a gate one level down       3
                                      (48 ps) and the clock gating enables (116 ps): a balanced
                                      tree at 38 ps of skew brings both back within budget
Placement and floorplan               none: wires are under 7 ps, macro paths keep over 100 ps,   4
                                      so no macro moves
RTL                                   none: no class stays short once synthesis and the           5
                                      repairs see the new clock
====================================  ==========================================================  ====

The plan that follows from the table: keep the RTL, the floorplan and the macros of release 1.3; synthesize and
lay out again at 1,000 ps with the flow's own repairs, which size and choose the threshold of each cell on failing
paths in placement, after the clock tree and after global routing; hold the SLVT share within 28% by the check of
synthesis and by ``make check-targets``; and judge the clock tree by its skew on the worst paths. Hold is taken in
hand next, with the restitch of the ungated scan flops after the clock tree.

First layouts at 1 GHz
----------------------

Run speed-1 (commit 7a68afb, the stock flow of release 1.3 at 1,000 ps, 8 threads) reached the final stage in 4 min
41 s with +40.1 ps of setup and +10.9 ps of hold on the flow's extraction. The clock trunk rule failed with 12
violations: the trunk pass routed every net that it took up on M6 and M7 alone, so the nets that made way took M6
elsewhere, and the detours grew from 2 to 31 in five rounds of the final stage, all in the nonzero-issue and
drain gates around (90, 66) um. Run speed-2 (commit d446d2e) routes the trunks first with the other nets held
special, and then those nets on the whole layer range. One round left no detour in either stage. The routing
stage's router ended that round with 3,283 violations, most of them M1 spacing, which the final stage's router
cleared to none, so the routing stage alone does not give a clean database.

======================================  ================  ================
Figure                                  speed-1            speed-2
======================================  ================  ================
Setup at SS, flow's extraction          +40.1 ps          +39.6 ps
Hold at FF, flow's extraction           +10.9 ps          +10.9 ps
Clock trunk rule                        12 violations     0
Reserved tracks, cell padding           0, 0              0, 0
Router violations, final stage          not read          0
SLVT share (make check-targets)         n/a               8.0% (3,868 of 48,601)
Core-clock skew, SS / FF                n/a               37.7 / 29.8 ps
Insertion delay, SS / FF                n/a               289.0 / 177.3 ps
Hold cells, on scan inputs              n/a               1,180, 197
======================================  ================  ================

Run timing-1ghz-1 (``signoff run --only slack,clocks,electrical,sdc,parasitics,constrained`` on the speed-2
layout) passed all six checks, with setup +49.6 ps at SS and hold +10.7 ps at FF. Run budget-route (make
timing-budget on the speed-2 layout, flow extraction) has no failing endpoint. Its worst paths by class are lane
multiply and FP32 add +39.6 ps (26 levels, 857.6 ps of cells, 40.5 ps of skew), reduction bus +44.1 ps, ingest
+44.9 ps, accumulator forwarding +46.2 ps, ports +52.4 ps and scheduler +86.7 ps. The SLVT share stands at 11.1%
of the synthesized cells and 8.0% of the final ones, since the repairs also give cells back to the slower
thresholds where a path has room.

Run bench-1ghz-1 (``signoff run --only lock,design,bench`` at 5eed718) passed all twelve runs of the locked bench at
1.0 ns. Run power-1ghz-1 (``--only power,ir`` on the speed-2 layout) gave 60.84 mW on the workload at TT (macros
42.56 mW, leakage 1.85 mW) and a static drop of 0.80%, against 58.25 mW at 900 MHz in release 1.3.

Hold cells and the restitch by leaf
-----------------------------------

The speed-2 layout holds 1,180 hold cells (bound 1,500), 197 of them on scan inputs (bound 100), by ``make
hold-report``. At the start, 161 of the 197 served 289 links inside the ungated group between clock branches that
part three or more levels up, and 20 served links between clock-gate groups. The next step that the release 1.2
records named came first: the clock tree stage stitches the ungated flops again by clock leaf. In restitch-1 the
hold skew of a link came to the arrival difference of its leaves plus about 8 ps, and 4.5 ps more for each level
up to their common clock net, and links above 21 ps took hold cells. restitch-2 turns runs of leaves by that
model, and restitch-3 gives the scan inputs the delay cell at the port that the stream inputs have, which took
the 26 cells at the first flops of 11 chains. restitch-3, taken into main as commit 8bdf6d6, met both bounds but
lost setup.

==========  ============================================  ======  ====  ===========  ==========
Run         Change                                        Hold    Scan  Setup, flow  Setup, so
==========  ============================================  ======  ====  ===========  ==========
speed-2     stitch after global placement only            1,180   197   +39.6        +49.6
restitch-1  ungated flops stitched again by clock leaf    973     32    -3.5         n/a
restitch-2  runs of leaves turned by predicted skew       1,039   30    +17.5        n/a
restitch-3  delay cell at each scan input (speed-3)       970     29    +15.8        +25.3
speed-4     restitch-3 and sizing in the final stage      970     29    +35.4        +42.6
speed-5     restitch-3 and threshold swaps, final stage   n/a     n/a   +35.5        n/a
speed-6     restitch-3 and a 45 ps margin on global       n/a     n/a   failed       n/a
            routes
==========  ============================================  ======  ====  ===========  ==========

Every restitched build kept less setup than speed-2, and a build of restitch-3's port change without the
restitch, a build on the working copy with no row of its own, reached only +17.1 ps after routing, so the spread is put down to repair and routing of a different
placement, which rests on one build of each. The three repairs of the setup goal failed in routing. Sign-off's
routing check on speed-4 found 2,025 M1 spacing and 555 M1 corner spacing violations and its LVS a short (a
decap cell over an M1 jog, now fixed for every layout). speed-5 swapped the threshold of 24 cells in place and
still left the final stage's router with 2,049 violations it could not close. speed-6 raised the setup margin
of the global-route repair to 45 ps, which reached only +4.9 ps there and failed the final stage. The release
layout, speed-7 (commit ecda064, the speed-2 flow with the fill fix), therefore keeps the stitch after global
placement. It meets the total bound with 1,180 hold cells and misses the bound on scan inputs with 197.

On speed-7 the rule reports show no violation, ``make check-targets`` passes 10 of 10, the spare cells pass
``make check-spares``, equivalence of the routed netlist with the RTL passes, the scan shift passes on the placed
and routed netlists, and four-state, macro clock gate and key-distance checks pass.

Last fixes
----------

Two record runs failed on one item each and were stopped. Run signoff-1.4a (on the speed-4 layout of commit
8bdf6d6) failed LVS: it found a short between net
_02791_ and a decap cell that fill had placed over a short M1 jog of the router. Run signoff-1.4b (on the
release layout of commit ecda064) passed LVS and failed DRC: it found V0.M1.AUX.3 at
(39.61, 81.95) um, where the router's M1 joins the A2 pin of u_ingest_a._2939_ off the width of the cell's V0.
Since commit ecda064 each decap cell over a signal M1 wire gives way to plain fill (323 of them), and since
commit 9545a2a the final stage moves that one cell a site west onto fill and routes its four nets again
(flow/last_fixes.tcl). Run drc-1 (``signoff run --only drc,routing,lvs`` on the result) passed all three
checks. The move changes no timing figure of the flow's extraction.

Setup move of the release 1.3 ECO
---------------------------------

Release 1.3 moved the worst setup path by 0.7 ps at sign-off with no cell of it touched. The budget runs trace
it: the path from u_window_dp.g_lane[5].u_lane.addend[23] to its adder is the worst in both layouts, with the same
data path and capture clock, and its launch clock arrives 0.55 ps later in the ECO layout (258.08 to 258.63 ps,
flow extraction). The whole move comes from clkbuf_leaf_2_clk, one level below the root, whose net
clknet_leaf_2_clk carries 0.42 fF more load in the ECO layout without a change to its own wires, and so from the
coupling to the wires that the ECO routed beside it. Which of the 55 rerouted nets runs beside it was not traced.

Sign-off
--------

Run signoff-1.4 (``signoff run --record`` on commit 9545a2a) gave SIGNOFF PASS with 29 checks passed, including
the goals and the three stop faults (stop_rule_1_2, late_stop_landing, reopen_after_stop, each caught by the
bench). Its figures, with the same layout's own checks:

=====================================  ==========================================
Figure                                 signoff-1.4
=====================================  ==========================================
Setup at SS, func / shift              +49.6 ps / +649.9 ps
Hold at FF, func / shift               +10.7 ps / +10.7 ps
Power on the workload at TT            60.84 mW (leakage 1.85 mW)
Cell area, spare cells included        7,488.7 um2, 49,166 placed cells
Static IR drop                         0.80% worst rail
DRC, routing, LVS                      pass, 0 router violations
Coverage                               96.85% of lines, 93.90% of branches
Mutants                                27 of 30 with the lines_wait run (26 of 30 by the twelve runs),
                                       19 of 20 in control logic
Survivors                              isect_sched.sv:159, fp32_add.sv:192, ingest_b.sv:258; control
                                       nz_issue.sv:508 (proved equal in an earlier release)
Rule reports, check-targets            0 violations; 10 of 10
Hold cells (make hold-report)          1,180, 197 on scan inputs (bound 100 missed)
=====================================  ==========================================

::

    PASS  mutants      2 of 2 items passed, 1528 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 427 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spgemm_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
