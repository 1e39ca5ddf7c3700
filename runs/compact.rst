Compact derivative layouts
==========================

Release 1.5 lays the release 1.4 engine out again in a die of 190.944 x 146.880 um. The plan's section Compact
derivative gives the floorplan, and this record gives the runs that decided it. Every layout run is ``make eco
OUTLINE=compact THREADS=8`` from synthesis or from the first stage whose inputs changed, and its figures are the
flow's extraction at SS (setup) and FF (hold) unless a line says sign-off.

Outline parameter
-----------------

The outline became one setting of the flow at db99b83. Run outline-1 built the standard outline from an empty
folder at that commit (``make eco THREADS=8``, 2 min 37 s) and gave release 1.4's synthesized netlist, placed,
routed and final DEF and final netlist byte for byte (final DEF SHA-256 975451926b41a694...). The settings that
followed (the setup margin, the final-stage moves, the restitch setting, the spare spacing and the start
utilization) left the standard placed DEF unchanged (961fb28e041f8a75...), checked after each of them.

First layouts
-------------

Run compact-place placed the first compact floorplan (1ca85eb) with 58 gcell edges over capacity after the
congestion iterations (258 in the standard outline) and no failing endpoint:

::

    timing_budget: compact-place, 26008 endpoints read, 0 failing
    timing_budget: worst slack 31.8 ps, total negative slack 0.0 ps
      lane multiply and FP32 add                       0    40.7      0.0    26  886.1    2.9
      accumulator read-add-write and forwarding        0    70.8      0.0    16  850.1    4.0
      scheduler                                        0    53.8      0.0    14  859.7   12.6
      ingest and B expansion                           0    31.8      0.0    17  889.1    3.7
      ports                                            0    60.5      0.0     7  278.4   57.8

Run compact-1 routed it. The tree stage ended at +20.5 ps (standard +22.0 ps), but the repair on the global
routes stopped at +4.8 ps (standard +26.8 ps in run outline-1) and the routed layout kept +8.3 ps, on a lane path
whose launch clock came 46.6 ps after its capture clock (run budget-c1, ``make timing-budget`` on the routed
DEF and SPEF: lane class +8.3 ps, scheduler +13.1 ps, ingest +40.4 ps, ports +30.4 ps, all skew-led). The repair stops at zero slack, so the compact outline repairs to a
25 ps margin in the tree and routing stages. Run compact-2 gave +49.8 ps after the tree, +34.2 ps after the
global-route repair and +49.7 ps routed, but its final stage applied the standard layout's cell move and left
three M1 opens. With the moves made a setting of each outline, run compact-3 (e7fc342) ended clean.
``signoff run --only slack,clocks,electrical,placement`` on it gave:

::

    PASS  placement    4 of 4 items passed, 15 s
    PASS  electrical   13 of 13 items passed, 243 s
    PASS  slack        36 of 36 items passed, 243 s
    PASS  clocks       16 of 16 items passed, 1152 s
    figures: die_area_um2=28046 core_area_um2=26605 cell_area_um2=7481.6 period_ns=1 setup_slack_ns=0.061572 hold_slack_ns=0.007579

Review
------

Run review-1.5 worked the cases of the plan through on copies of compact-3 and of the standard layout (rows
C15-1 to C15-11 of the Design review). Its serious rows were the collapse of the spare spread (eight group
centres on one point), the start utilization that the checks held to 52%, and the restitch that the plan named
but the flow no longer had. All three were fixed before the release layout.

Restitch, routing stage and spares
----------------------------------

Run compact-4 added the restitch by clock leaf. It met both hold-cell bounds (1,224 hold cells, 21 on scan
inputs) but routed slowly (22 minutes), left one clock-trunk wire below M6 after the detour rounds, and ended at
-1.1 ps of hold at FF after the final stage rerouted 382 nets for the trunks.

Run routeclean-1 traced the routing stage's 3,283 violations on the standard layout. Saving the database after
every router call and checking each in a fresh session showed them to be real geometry, left by the last call of
the trunk pass, which stopped after three rounds:

================================================  ==========
After the router call                             Violations
================================================  ==========
first detailed route                              0
route of the hold cells                           0
trunks on M6 and M7                               0
trunk round 1, trunks with other nets held        0
trunk round 1, full range for the 55 nets         3,282
================================================  ==========

A second full-range call where markers remain cleared them (2,303 to 0), and the final stage's call needed the
same for the nets of its cell move. On the standard layout the change moved 388 of 51,949 nets, and setup
stayed within 0.2 ps. DRC, LVS and routing of sign-off passed on that layout (``--only drc,lvs,routing``). Run
standard-2 rebuilt the standard outline with it at e993775 (routed DEF 59103f02..., final DEF 191d48dd..., the
same at 4 and 8 threads).

Run compact-5 took the routing fix with the restitch: +34.9 ps and +9.6 ps, and the final stage ended clean.
Runs compact-6 and compact-9 (cefb100, the second a rebuild that gave the same final DEF, SHA-256
733e180bc5715548...) added the spacing of the spare group centres and the compact start utilization:

::

    spare: nearest group within 46.1 um of every free point, within 26.7 um of 95%, 12.9 um on average
    spare: nearest other group 6.5 to 41.0 um away, 19.0 um on average
    cts: after repair, slow_func: setup WNS 48.0 ps, TNS 0.0 ps, hold worst 22.3 ps, TNS 0.0 ps
    route: global route repaired, slow_func: setup WNS 28.4 ps, TNS 0.0 ps, hold worst 26.3 ps, TNS 0.0 ps
    eco: extracted, slow_func: setup WNS 30.6 ps, TNS 0.0 ps, hold worst 26.3 ps, TNS 0.0 ps
    eco: extracted, fast_func: setup WNS 190.8 ps, TNS 0.0 ps, hold worst 9.9 ps, TNS 0.0 ps
    PASS utilization: 62.3% at the start (target 63%), 65.5% routed with 7499.6 um2 of cells
    PASS clock_skew_slow: 53.8 ps over 11558 registers (at most 80 ps), latency 201.9 to 255.6 ps
    PASS insertion_delay_slow: 280.6 ps at the latest register (at most 350 ps)
    PASS clock_skew_fast: 45.5 ps over 11558 registers (at most 80 ps), latency 117.7 to 163.2 ps
    check_rules: 0 violations in all
    hold_classes: FAIL 2299 hold cells, at most 1500
    hold_classes: PASS 53 hold cells on scan inputs, at most 100

Hold cells
----------

The total misses its bound. 810 of the 2,299 cells serve paths to output ports (m_axis_c outputs, 30 rbus_out,
8 scan_out), which the hold report could not time. Two more attempts followed:

* Run compact-7 kept the stitch after global placement on the compact-6 placement. The routing stage stopped,
  because hold was -8.0 ps after the global-route repair (its bound is -5 ps).
* Run compact-8 gave the C and scan outputs the delay cell at the port that the inputs have. The final stage
  stopped on 71 slew misses at those cells (373 ps against the 320 ps limit at port_buffer4874/Y), so the change
  was taken out.

Run porthold-1 traced the output-port cells on the release layout (compact-11) and on main's standard layout, in
the timer on the final database and its SPEF at the fast corner in func mode, and then in ``make hold-report``,
which now times the paths to output ports as well (scripts of commit 76a09f8; before, it listed them as
"untimed, port"). On the standard layout the new report keeps its totals, 1,180 cells and 197 on scan inputs,
with no cell on an output path. The port budgets count from the mean clock arrival at the registers, so the hold check at an output
port compares the launching register's early clock arrival with the late arrival at the register whose arrival
is nearest the mean (the reference pin), with the output's minimum delay of 0. In the compact layout the output
registers are clocked early and the reference late:

::

    Layout    Ports              Launch clock, median   Reference clock   Ports with hold cells   Hold cells
    compact   m_axis_c (291)     117.2 ps               180.3 ps          257                     438
    compact   rbus_out (512)     121.6 ps               180.3 ps          308                     364
    standard  m_axis_c (291)     134.3 ps               156.3 ps          0                       0
    standard  rbus_out (512)     140.0 ps               156.3 ps          0                       0

    u_drain.m_axis_c_tdata[122] (compact): clock at 109.6 ps through clkbuf_leaf_4_clk, the output gate and one
    leaf buffer; reference u_window_dp.g_lane[3].u_lane.history_old[0] at 180.3 ps; 36 ps of hold cells on the
    path; slack +33.0 ps. Standard: 133.9 ps through two more buffers, reference at 156.3 ps, slack +41.4 ps
    without hold cells.

``make hold-report OUTLINE=compact`` with the port ends timed (same 2,299 cells, now classed):

::

    Class                                       Cells  Area um2   Ends  Skew median ps       p10 to p90
    register to output port (functional mode)     802      49.0    565            57.3    52.0 to  60.2
    fakeram_256x128 inputs                        710      43.3    523             9.0     2.3 to  13.2
    fakeregfile_128x64 inputs                     387      25.3    231            42.6    18.1 to  56.5
    register to register (functional mode)        335      20.5    249            39.7    26.3 to  63.9
    scan input of a flop (functional mode)         53       3.1     43            27.1    19.1 to  37.5
    register to output port (shift mode)            8       0.5      8            49.1    43.1 to  53.0

The cause: the output registers are clocked 17 to 18 ps earlier than in the standard layout (the C register of
the example hangs off the tree's first level: the root buffer, one leaf buffer, the output gate and one more leaf
buffer), while the reference is clocked 24 ps later. The spread of 57 ps at the median (with the reconvergence
credit) plus the 8 ps hold uncertainty is about as long as the path from the register's clock pin through its
port buffer (about 70 ps in the example), so the repair adds one or two delay cells on most output paths. Why
the reference arrives later in the compact tree was not traced further. Delaying the clocks of those registers would trade the port cells for cells on
their inputs: the same timer session found the hold slack at the D pins of the 291 C output registers at a
median of +28.0 ps (290 under +45 ps) and at the 512 second-stage bus registers at a median of +58.0 ps (33
under +45 ps). A clock delay of about 40 ps would thus remove most of the 802 port cells and add about 300 to
400 on the C register inputs and the bus, which still leaves the total above 1,500 with the SRAM-input class
(710, against 272 in the standard layout) unchanged. That change was not run, and the goal stays open with its
best figure.

Layout compact-10 differs from compact-9 only by two cells moved one site (below), and the release layout, compact-11, comes from compact-10 with the final stage's buffers on two inputs (commit 363a2fd). The timing budget of compact-9 on the final DEF (run budget-c9) has no failing endpoint:

::

    lane multiply and FP32 add                       0    41.6      0.0    27  860.6    5.0  253.4   203.9  49.5
    ingest and B expansion                           0    46.1      0.0    17  870.3    6.0  246.9   208.9  38.0
    reduction bus                                    0    22.7      0.0     4  291.7    8.3  246.9   204.4  42.5

Pins
----

``make check-pins OUTLINE=compact`` on the compact-9 views, and again on the compact-10 views, passed (pin order, direction, edge and layer of 1,898
pins equal to release 1.0, 1,898 signal shapes and 149 supply straps checked, every group inside its span at its
pitch, every bus bit at one height). Run pins-fail-1 swapped s_axis_a_tdata[1] and [2] in a copy of the pin order,
and the check failed on both with exit 1.

DRC of the compact layout
-------------------------

Run compact-9-ly (``signoff run --only drc,lvs,routing,antenna,power,ir`` on compact-9) passed LVS, routing, power
(60.50 mW) and IR, and failed DRC on two markers of the rule that the standard layout's last fix answers:

::

    FAIL  drc          3 of 4 items passed, 1055 s
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular
            to the M1 length' at (102.36, 74.39) in spgemm_engine, (43.06, 16.61) in spgemm_engine; stock blocks have none

Both stand at the A2 pin of an AOI21 cell with fill to its west, so the compact outline's final stage moves
u_window_dp.g_lane[2].u_lane.u_add._0919_ and u_nz_issue._06704_ one site west (723d712). Run compact-10 ended
with 0 router violations, +30.6 ps and +10.0 ps, and passed check-rules, check-targets, check-spares, check-pins,
equivalence and scan shift.

Standard outline sign-off
-------------------------

The routing-stage change moves 388 nets of the standard layout, so run signoff-std judged it with ``signoff run
--record`` on signoff/spgemm_engine_1ghz.toml at 31f89aa (10 jobs, 46 minutes):

::

    PASS  faults       3 of 3 items passed, 947 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7488.7 wire_length_um=5.0058e+05 power_mw=60.844 period_ns=1 setup_slack_ns=0.049604 hold_slack_ns=0.010746 ...
    SIGNOFF PASS spgemm_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off of the compact layout
------------------------------

Run signoff-1.5a is ``signoff run --record`` on signoff/spgemm_engine_compact.toml at 723d712 (compact-10 layout,
10 jobs, 46 minutes). It failed on one item:

::

    FAIL  electrical   12 of 13 items passed, 147 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axis_a_tlast, s_axis_a_tvalid
    PASS  drc          3 of 3 items passed, 1560 s
    PASS  mutants      2 of 2 items passed, 1834 s
    PASS  faults       3 of 3 items passed, 707 s
    figures: ... die_area_um2=28046 core_area_um2=26605 cell_area_um2=7524.3 power_mw=60.496 period_ns=1 setup_slack_ns=0.052148 hold_slack_ns=0.00649 ...
    SIGNOFF FAIL spgemm_engine_compact (not signed off): 28 passed; failed: electrical

Setup was +52.1 ps at SS, hold +6.5 ps at FF in func and +9.6 ps in shift, power 60.50 mW, static drop 0.49%,
skew 54.0 ps. The two inputs had met a repair buffer when the tree stage buffered the ports, and a later repair
took it out. Commit 363a2fd buffers such inputs in the final stage; run compact-11 buffered the two, ended with
0 router violations, +30.6 ps and +10.0 ps on the flow's extraction, and left the standard final DEF unchanged.
The figures it wrote into runs/signoff.csv came from a failed run and were not kept. A whole sign-off of the
compact-11 layout, its record and ``make release OUTLINE=compact`` on a fresh clone were not run in the session
that made the fix; run signoff-1.5 below is that whole sign-off.

Run signoff-c11 is ``signoff run --only electrical,slack,placement,routing`` on the compact-11 layout at 363a2fd
(12 jobs). The port_buffers item now passes:

::

    PASS  placement    4 of 4 items passed, 19 s
    PASS  electrical   13 of 13 items passed, 138 s
    PASS  slack        36 of 36 items passed, 138 s
    PASS  routing      6 of 6 items passed, 224 s
    figures: die_area_um2=28046 core_area_um2=26605 cell_area_um2=7524.5 ... setup_slack_ns=0.052148 hold_slack_ns=0.007143
    SIGNOFF PARTIAL spgemm_engine_compact (not signed off): 4 passed

DRC, LVS, power, IR, the bench, mutants, faults and the record were not run again on compact-11.

Run signoff-1.5 is ``signoff run signoff/spgemm_engine_compact.toml --record -j 14`` at 5195460 on the compact-11
layout (final DEF SHA-256 3842c3c6f3d1aa8f..., 34 minutes). Before it, ``make eco gds views check-rules
check-spares check-targets equiv-final scan-shift-final check-pins OUTLINE=compact THREADS=8`` passed on the same
build:

::

    check_abstract: PASS
    check_rules: 0 violations in all
    spare: PASS, 494 spare cells as placed, tied and open
    check_targets: 10 passed, 0 failed
    equiv: PASS, compact_final equals the RTL
    scan_shift: all 17 chains passed
    pin_plan: PASS

It ended SIGNOFF PASS and wrote the spgemm_engine_compact rows of runs/signoff.csv:

::

    PASS  electrical   13 of 13 items passed, 147 s
    PASS  slack        36 of 36 items passed, 151 s
    PASS  lvs          7 of 7 items passed, 201 s
    PASS  routing      6 of 6 items passed, 576 s
    PASS  bench        16 of 16 items passed, 730 s
    PASS  coverage     3 of 3 items passed, 885 s
    PASS  drc          3 of 3 items passed, 959 s
    PASS  power        4 of 4 items passed, 1151 s
    PASS  ir           2 of 2 items passed, 1227 s
    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 721 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=28046 core_area_um2=26605 cell_area_um2=7524.5 wire_length_um=4.8287e+05 power_mw=60.496 period_ns=1 setup_slack_ns=0.052148 hold_slack_ns=0.007143 ...
    SIGNOFF PASS spgemm_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

From its report: setup +52.1 ps at SS, hold +7.1 ps at FF in func and +9.6 ps in shift, power 60.50 mW on the
workload at TT, cell area 7,524.5 um2, static drop 0.49% (3.4 mV), clock skew 54.0 ps, 0 router violations and 0
DRC violations beyond the stock markers, coverage 96.9% of lines and 93.9% of branches, mutants 27 of 30 (90%)
and 19 of 20 control mutants, survivors 0, 31 and 32 as in release 1.4, and the three faults caught.
``make hold-report OUTLINE=compact`` on the same build counts 2,299 hold cells, 53 of them on scan inputs, as on
compact-10 (``hold_classes: FAIL 2299 hold cells, at most 1500``; ``PASS 53 hold cells on scan inputs, at most
100``).

Checks of the RTL
-----------------

The RTL is release 1.4's, so the four-state and macro clock gate checks do not depend on the outline. Run rtl-1.5
ran ``make four-state macro-gate`` at 7ca3a72 (four_state: PASS, 1,883 clk and 205 ring_clk edges, 0 unknown;
MACRO GATE PASS, 22 gates) and ``make key-distance`` on the working copy after 75be8a7, whose RTL and bench are
those of 7ca3a72 (key_distance: PASS, drops follow the rule of distances 2 to 5). Scan shift of the compact
netlists passed on the placed and the routed netlist of compact-10 (all 17 chains). ``make ci`` as a whole was not
run in this session; continuous integration runs it.
