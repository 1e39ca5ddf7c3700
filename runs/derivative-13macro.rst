13-macro derivative layouts
===========================

Release 1.6 is release 1.5's compact engine with the A values in one fakeram7_256x256 and the tile pointers in a
fakeram7_256x32. The plan's section 13-macro derivative gives the memories, positions and clock schedule, and
this record gives the runs that decided them. A layout run is ``make eco OUTLINE=13macro THREADS=8`` unless a
line says otherwise, and its figures are the flow's extraction at SS (setup) and FF (hold).

Selection and the earlier releases
----------------------------------

The derivative is the setting ``OUTLINE=13macro``: its own design file, synthesis folder (``build/synth_13macro``),
settings (``flow/outline_13macro.tcl``, which reads the compact settings first), build folder and sign-off
configuration. The stages are the same scripts, which now find the A value macros by instance name and the macro
masters from the settings. Synthesis of the default build gave the same netlist byte for byte
(SHA-256 174426030b5e2c9c...) after every change (runs rtl-1.6 and regress-1.6).

Run regress-1.6 rebuilt both earlier layouts with the common scripts of 4e9dcc6 (``make eco OUTLINE=compact
THREADS=8`` and ``make eco OUTLINE=standard THREADS=8``, 4 min 16 s and 2 min 44 s):

============================ ========================== ==========================
File                         compact (release 1.5)      standard (run signoff-std)
============================ ========================== ==========================
placed DEF                   4935758b57a1f063... equal  961fb28e041f8a75... equal
routed DEF                   e97969c54ed127b7... equal  not compared
final DEF                    3842c3c6f3d1aa8f... equal  191d48dd4fcb3219... equal
final netlist                7d823198e105f79a... equal  not compared
============================ ========================== ==========================

After the final stage's second round of moves (93354a9) both were rebuilt once more, at 4 threads (4 min 15 s
and 3 min 9 s), and gave the same placed and final DEF again (compact: routed DEF and final netlist too). The settings that
move the derivative (gate levels and buffers by master, the tree's skew bound, the port reference on wires, the
second round of moves) keep release 1.5's values by default, so neither earlier layout needed a sign-off run of its
own. The skew check of ``make check-targets`` now counts the macro clock pins too. On release 1.5's layout (run
targets-1.5c, ``make check-targets OUTLINE=compact`` on the regress-1.6 build) it gives the same 53.8 ps at SS and
45.5 ps at FF over 11,580 sinks, 22 of them macro clock pins.

RTL and its checks
------------------

Run rtl-1.6 checked the derivative's RTL and the unchanged 14-macro build with the scripts that take a design
file (4 threads):

- ``signoff run signoff/spgemm_engine_13macro.toml --only lock,design,bench,coverage,mutants``: bench 16 of 16,
  lines 96.9%, branches 93.9%, mutants 27 of 30 and 19 of 20, and both mutants drawn in ``rtl/mem13`` caught (1,315 s).
- The same on ``signoff/spgemm_engine_compact.toml``: release 1.5's figures and the same four survivors (1,241 s).
- Equivalence of the derivative's synthesis with its RTL: EQUIVALENT, 13 macros compared at their pins. The
  14-macro synthesis against its RTL with the changed script: EQUIVALENT, 14 macros.
- ``make four-state macro-gate key-distance OUTLINE=13macro``: PASS, MACRO GATE PASS with 21 gates (22 on the
  14-macro build). The macro gate check on a copy whose A value gate is held open failed as it should, with 77,464
  macro clock edges without an access.
- ``scripts/derivative_design.py --check`` passes on the committed file and fails on a copy with one value changed.

Ingest A writes the tile pointers as ``{10'd0, 1'b1, bitmap slot, line, count}`` and issue reads bits 23:0 only,
so the fakeram7_256x32 drops no used bit. A monitor bound for the run to every pointer write counted 799 to 1,182
writes in each of the first eleven bench runs, none with a bit of 33:24 set. The monitor was not kept. The
project's own simulator stops the twelfth run (``config_cut`` with ``lines_wait_traffic``) on missing case files
under ``fp_align/`` for both builds, while the sign-off bench, which is the judge, passes all twelve runs.

Derivative synthesis: 40,772 standard cells, 5,840.5 um2, SLVT 10.1%, clock met with 2 ps to spare on the
synthesis estimate (14-macro: 40,967 cells, 5,863.9 um2).

Plan, trace and review
----------------------

The plan section was written at 6342e27, before any layout run. Run trace-1.6 traced release 1.5's hold cells on
its layout against the standard one, on the final databases at FF:

- The SRAM gates in the compact layout share their nets with the north-tier register-file gates (11 to 13 loads
  over about 57 x 45 um, against 4 or 5 in the standard layout), so each gate is clocked 14 to 20 ps later, and
  497 of 552 SRAM input ends fail without a delay cell. One level higher the four SRAM pins come 11 to 23 ps ahead
  of their input registers.
- The port budgets' reference register is picked as the SDC is read. The routing, final and report stages read
  it from their database before any wire exists, and the pick fell on ``u_window_dp.g_lane[3].u_lane.history_old[0]``,
  clocked through a weak ICGx2 at 163.2 ps mid arrival, 25.6 ps after the mean of 137.6 ps (standard: 1.6 ps
  before it). The 802 output-port cells come from that pick. Picked on the final wires, every output port meets
  hold without a cell on release 1.5's layout.
- The compact tree is about 10 ps earlier than the standard one, with its root buffer at (107.0, 26.9) um beside
  the clock pin, and the gated C registers are four levels deep. Why the tree builder put the root there was not
  found.

Run review-1.6 reviewed the section before the layout (rows M16-1 to M16-12 in the design review). Its two
serious rows were the root net that four gate levels reach (M16-3) and the macro clock gate check that could not
watch the derivative (M16-9). Both are fixed as the rows say.

Hold cells
----------

The derivative's netlist, synthesized in a working copy and byte for byte the one that main synthesizes, was
placed once (61.9% start utilization), and the tree and routing stages were run on that placement with 3 or 4
threads. Each was judged by ``make hold-report`` on the routed database (``HOLD_DB`` and ``HOLD_SPEF`` of the
routing stage):

========== ============================================================ ====== ====== ==================================
Run        Tree stage                                                   Cells  Scan   Result
========== ============================================================ ====== ====== ==================================
hold16-1   A value and dense B gates 3 levels up (the root net here),    2,181  41     input-port classes rose to 1,038
           skew bound 50 ps, reference on wires                                        cells with the reference at the
                                                                                       mean, register paths 600
hold16-2   climb stops below the root net                               1,926  55     SRAM gates stayed on their
                                                                                       2-level nets (327 + 227 cells)
hold16-3   and skew bound 25 ps                                         858    39     setup +44.4 ps, hold +6.7 ps; final
                                                                                       stage skew 87.2 ps at SS over all
                                                                                       sinks, the A value pin 42 ps
                                                                                       before the earliest register
hold16-4   A value gate back at 2 levels                                n/a    n/a    stopped: the router's last calls
                                                                                       swung between 105 and 3,294
                                                                                       violations
hold16-5   BUFx4 before the A value and dense B gates                   1,307  35     the buffers took 21 ps at FF, and
                                                                                       the SRAM inputs took 441 cells
hold16-6   BUFx12f before the A value gate only                         868    46     setup +74.7 ps, hold +7.3 ps, skew
                                                                                       75.1 / 50.9 ps, routing clean
========== ============================================================ ====== ====== ==================================

A skew bound of 20 ps built the same tree as 25 ps (12.6 ps on the estimate), so that run (hold16-7) was stopped
after the tree stage. Run hold16-6's settings are the derivative's, and its final DEF at 4 threads equals that of run
13macro-1 at 8 threads.

Layout
------

Run 13macro-1 (``make eco OUTLINE=13macro THREADS=8`` from empty at the state of 4e9dcc6, 6 min 14 s) gave the
layout that sign-off first judged (run signoff-1.6a below). Its placed DEF is 4fa8273f98d10408..., its final DEF
1fa504abde2649e2... and its final netlist c12a7eb13a947d9c.... Run 13macro-3 (93354a9, ``make eco gds views
check-rules check-spares check-targets equiv-final scan-shift-final check-pins hold-report OUTLINE=13macro
THREADS=8``, 7 min 19 s) is the same layout with the two cells moved by the final stage, and every figure below
holds for both: placed DEF and final netlist unchanged, final DEF f3e2a1d5fc63e646..., the final stage's router
ending with no violation. It is the release layout. At placement (run budget-16, ``make timing-budget
OUTLINE=13macro BUDGET_SLACK_MAX=100`` and the same with ``OUTLINE=compact``) the
classes within 100 ps were the lanes at +64.8 ps and ingest at +31.9 ps, with the ports and the reduction bus
over +100 ps (release 1.5's placement on the same scripts: lanes +51.9, ingest +85.4, ports +68.5, bus +73.6 ps).

::

    cts: after repair, slow_func: setup WNS 47.5 ps, TNS 0.0 ps, hold worst 1.1 ps, TNS 0.0 ps
    route: global route repaired, slow_func: setup WNS 64.3 ps, TNS 0.0 ps, hold worst 1.9 ps, TNS 0.0 ps
    route: extracted, slow_func: setup WNS 72.8 ps, TNS 0.0 ps, hold worst 21.9 ps, TNS 0.0 ps
    route: extracted, fast_func: setup WNS 196.2 ps, TNS 0.0 ps, hold worst 7.3 ps, TNS 0.0 ps
    eco: extracted, slow_func: setup WNS 74.7 ps, TNS 0.0 ps, hold worst 21.9 ps, TNS 0.0 ps
    eco: extracted, fast_func: setup WNS 196.0 ps, TNS 0.0 ps, hold worst 7.3 ps, TNS 0.0 ps

Global routing ended with 123 tracks over the capacity that the flow lowers by a quarter on 121 gcell edges, 113
of them on M6, and no edge short of real tracks (release 1.5: 56). Detailed routing ended with no violation in
both stages.

``make hold-report OUTLINE=13macro``::

    Class                                       Cells  Area um2   Ends  Skew median ps       p10 to p90
    fakeregfile_128x64 inputs                     473      30.2    329            27.1    14.3 to  43.7
    register to register (functional mode)        179      10.5    147            39.1    24.7 to  47.9
    rbus_in inputs                                 53       3.6     53           200.0   198.3 to 200.3
    fakeram7_256x256 inputs                        49       2.9     49           -10.6   -11.7 to -10.2
    scan input of a flop (functional mode)         46       2.7     42            22.3    11.9 to  34.1
    ...
    Total                                         868      53.9
    hold_classes: PASS 868 hold cells, at most 1500
    hold_classes: PASS 46 hold cells on scan inputs, at most 100

``make check-targets OUTLINE=13macro`` (10 of 10 passed)::

    PASS utilization: 62.3% at the start (target 63%), 65.4% routed with 7520.3 um2 of cells, 128.1 um2 of taps and 9756.3 um2 of macros
    PASS slvt_share: 5474 of 47786 cells SLVT, 11.5% (at most 28%)
    PASS clock_skew_slow: 75.1 ps over 11565 clock sinks, 21 of them macro clock pins (at most 80 ps), latency 228.3 to 303.4 ps
    PASS insertion_delay_slow: 329.9 ps at the latest sink (at most 350 ps)
    PASS clock_skew_fast: 50.9 ps over 11565 clock sinks, 21 of them macro clock pins (at most 80 ps), latency 135.4 to 186.3 ps
    PASS insertion_delay_fast: 202.6 ps at the latest sink (at most 350 ps)

``make check-rules OUTLINE=13macro`` on run 13macro-3 (report paths shortened)::

    check_rules: reserved_tracks: 0 violations, 51147 nets and 1900 pins checked against every fourth track of M6 and M7
    check_rules: clock_trunks: 0 violations, 186 trunk nets with 7229.5 um on M6-M7, 292.6 um below it in jogs up to 1.0 um or within 3.0 um of their pins
    check_rules: cell_padding: 0 violations, 24783 cells with 5 or more signal pins need 1 free site on each side
    spare: PASS, 494 spare cells as placed, tied and open

The other checks of the routed layout passed: ``check-rules`` (0 violations in all three reports), ``check-spares``
(494 spare cells as placed, tied and open, 0.082% of the leakage), ``check-floorplan`` (27 passed: 13 macros of 13
with their masters, halos clear, the A value macro facing east, 3,333 macro pins on the grid), ``equiv`` and
``equiv-final`` (the placed and routed netlists equal the derivative's RTL), ``scan-shift`` and
``scan-shift-final`` (17 chains), ``views`` (reserved tracks open, 1,898 ports in every model) and
``check-abstract``. ``make check-pins OUTLINE=13macro``::

    check-pins: pin order equal to reference/release-1.5
    lef_pins: PASS 2047 pin shapes equal to reference/release-1.5/lef_pins.csv, in the same order

First sign-off and the last fixes
---------------------------------

Run signoff-1.6a (``signoff run signoff/spgemm_engine_13macro.toml --record -j 14`` on the 13macro-1 layout at
1de6085, 38 minutes) ended SIGNOFF FAIL with 28 checks passed, on DRC alone::

    FAIL  drc          3 of 4 items passed, 1183 s
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (37.18, 53.87) in spgemm_engine, (45.77, 36.58) in spgemm_engine; stock blocks have none
    SIGNOFF FAIL spgemm_engine_13macro (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, record

Its other figures were setup +89.6 ps at SS, hold +6.9 ps at FF in both modes, 61.25 mW, a cell area of 7,544.9
um2 and 0.47% static drop, with 27 of 30 and 19 of 20 mutants and all three stream-stop faults caught. It wrote
the spgemm_engine_13macro rows of runs/signoff.csv, which signoff-1.6 wrote again.

The two markers sit at pins of ``u_nz_issue._07311_`` (OAI22xp5) and ``u_nz_issue._07378_`` (NOR2xp67), the same
rule that releases 1.4 and 1.5 met with a move of one site west in the final stage. Both have fill to the west.

=========== =================================================================== ==========================================
Run         Final stage                                                         Result
=========== =================================================================== ==========================================
13macro-2   both cells one site west, in one round                              trunk pass closed with 6 violations in the
                                                                                lanes, at (151.81, 65.79), (160.84, 57.01)
                                                                                and (108.02, 83.11) um; sign-off routing
                                                                                and DRC failed on them (run drc16b), and
                                                                                the two V0.M1.AUX.3 markers were gone
lastfix-1   nine other pairs of offsets (one to four sites, east or west for    6 violations in every one, at the same
            the OAI22, west for the NOR2), and the moves in the other order     places
lastfix-2   each cell alone                                                     no violation either way
lastfix-3   a full-range call at the markers after the trunk pass, and the      the same 6 violations
            trunk pass again
lastfix-4   the NOR2 moved in a second round, on the routes of the first        no violation
=========== =================================================================== ==========================================

The final stage now moves the cells of ``last_fix_moves_late`` after the trunk pass and routes their nets again,
a setting that is empty for the other outlines. The trials ran on copies of the 13macro-2 routing stage with 3, 4
or 8 threads. Why the two moves together leave the trunk pass, which takes up 103 nets on M6, with violations far
from either cell was not traced.

Sign-off
--------

Run signoff-1.6 (``signoff run signoff/spgemm_engine_13macro.toml --record -j 14`` on the 13macro-3 layout at
93354a9, 36 minutes) gave SIGNOFF PASS and wrote the spgemm_engine_13macro rows of runs/signoff.csv::

    PASS  slack        36 of 36 items passed, 148 s
    PASS  lvs          7 of 7 items passed, 204 s
    PASS  routing      6 of 6 items passed, 476 s
    PASS  coverage     3 of 3 items passed, 676 s
    PASS  bench        16 of 16 items passed, 709 s
    PASS  drc          3 of 3 items passed, 753 s
    PASS  power        4 of 4 items passed, 814 s
    PASS  ir           2 of 2 items passed, 885 s
    PASS  gatesim      24 of 24 items passed, 1107 s
    PASS  mutants      2 of 2 items passed, 1128 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 699 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=28046 core_area_um2=26605 cell_area_um2=7544.9 wire_length_um=4.8434e+05 power_mw=61.249 period_ns=1 setup_slack_ns=0.089651 hold_slack_ns=0.006862 ...
    SIGNOFF PASS spgemm_engine_13macro: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup is +89.7 ps at SS, hold +6.9 ps at FF in both modes, power 61.25 mW on the workload at TT (42.31 mW of it
the macros' fixed figures), cell area 7,544.9 um2, static drop 0.47% (3.28 mV), coverage 96.9% of lines and 93.9%
of branches, mutants 27 of 30 and 19 of 20 with the four survivors of release 1.5, and the three stream-stop
faults caught. The drop is 0.02 points under release 1.5's, against the plan's estimate of up to a tenth of a
point more.

Checks seen failing
-------------------

Run pins-fail-2 moved ``s_axis_a_tdata[7]`` one M5 track east in a copy of release 1.5's abstract. The pin
comparison of ``make check-pins OUTLINE=13macro`` failed on it and passed on the unchanged copy::

    lef_pins: FAIL reference shape missing: s_axis_a_tdata[7],INPUT,SIGNAL,M5,6.240,146.380,6.264,146.880
    lef_pins: FAIL shape not in the reference: s_axis_a_tdata[7],INPUT,SIGNAL,M5,6.288,146.380,6.312,146.880

Run fplan-fail-1 turned the A value macro to R0 in a copy of 13macro-1's placed DEF. ``check_floorplan.tcl``
with the derivative's settings ended with exit 1::

    FAIL macro_orientation: u_aval_ram is R0, pins not east
    FAIL macro_pin_grid: 1 macros off the grid: u_aval_ram.u_macro has 523 pins off the grid (rd_out[0] 14.0 nm past an M5 track and 0.0 nm past an M4 track)

The same check with the compact settings on the derivative's DEF stops at reading it, since those settings load
no abstract of the new masters. That run shows no verdict of the master check, which was not seen failing on its
own.
