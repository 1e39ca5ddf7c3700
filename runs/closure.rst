Closure of the margins and workarounds
======================================

The layout of signoff-3 passed sign-off with thin margins and with workarounds that a reader of the hand-off
would reject: unknowns taken as free in the equivalence script, 2.98% of static drop against 3%, about 8,000
hold cells, an M5 blockage over the macro pin columns, and repeated code. This record covers the changes
made for each, in the order of the commits, and the whole sign-off run on the result (signoff-5, on commit
9c5e22b, with `--record`). The locked limits now also hold the die area at 34,151 to 34,153 um2, and the
outline of 210.816 x 162.000 um is unchanged.

Unknowns in the RTL
-------------------

Reason for the RTL change after the freeze: the equivalence report. The reference that the equivalence
script writes from the RTL reported ``x Index`` and ``x Const``, so the script ran with unknowns left free to
take any value. Writing the reference module by module placed the findings in four modules.

===  ================================================  ===============================================================
No.  Old line, new line                                Cause and fix
===  ================================================  ===============================================================
1    config_crossing.sv 104-108, 104                   core_armed_q: if/else-if without a final else, whose arms are
                                                       exclusive; now one set/clear expression
2    config_crossing.sv 109-113, 105                   core_acknowledge_q: same pattern, same fix
3    snapshot_crossing.sv 206-216, 88-89               ring_snapshot_valid and ring_acknowledge_q: same pattern
4    nz_issue.sv 490-495, 493                          active_q: clear and set arms exclusive; one expression
5    nz_issue.sv 509-520, 515-523                      pair_end_q and line_end_q: one enable, then the value
6    nz_issue.sv 573-577, 577-583                      bslot_free_id: one enable, then the value
7    ingest_b.sv 373, 232-240                          ranked 16-bit select whose index could pass the end of the
                                                       narrowed vector; now a 128-bit value shifted down by its rank
===  ================================================  ===============================================================

The first six are parallel multiplexers with an unknown for "no arm taken", which the register's enable
never reaches, so behaviour is unchanged in every reachable case. The equivalence script now keeps unknowns
strict and stops with exit 3 on any unknown, undriven or case-pragma finding. It stopped so on the old RTL
and on a copy with an unknown default, and it passed on the synthesized, placed and final netlists of the
new RTL.

Repeated code
-------------

Reason: the review of the repository. ingest_a and ingest_b now share stream_input (input register, skid
entry, ready, head select, ones count and head age), sram_256x128 replaces the identical sram_aval and
sram_bden with unchanged macro instance names, and the routing and ECO stages take their scene set-up,
test-port handling and clock-trunk clean-up from flow/stage_procs.tcl. Twelve registers of each ingest unit
moved one level down (``u_ingest_a.u_input.ready_q`` and so on). No constraint, configuration entry or flow
script names them.

================================  =====================  =====================
Figure                            Before                 After
================================  =====================  =====================
Synthesized cells                 40,056                 40,004
Bench runs                        12 pass                12 pass
Lines, branches                   97.06%, 94.29%         96.82%, 93.98%
Mutants, control mutants          27 of 30, 20 of 20     27 of 30, 19 of 20
Products per cycle, bus latency   7.865, 2               7.865, 2
================================  =====================  =====================

The coverage falls only because the merged skid code is counted once. The three survivors of the first draw
are those of the mutant record. The new control survivor is described there as well.

Macro pins and supply drop
--------------------------

The macro placement and the M8 pitch are described in the pin-grid record. Every macro's pins now lie on M4
tracks and halfway between M5 tracks, the M5 blockage is gone, and every detailed route ends with 0
violations. With the M8 bundles every 5.12 um, sign-off's drop at the bank 1 register files halves.

==========  ==========================================  ==========================================
Rail        signoff-3 (c578cce)                         signoff-5 (9c5e22b)
==========  ==========================================  ==========================================
VDD         2.59%, 18.1 mV at u_acc_rf_1_1              1.33%, 9.3 mV at u_acc_rf_1_2
VSS         2.98%, 20.9 mV at u_acc_rf_1_1              1.53%, 10.7 mV at u_acc_rf_1_1
==========  ==========================================  ==========================================

.. image:: ../doc/images/ir_drop.png

Hold repair
-----------

`make hold-report` traces the hold cells (named hold*) to the timing ends they serve and classes them by the
end's kind and the worst hold path's start (scripts/hold_cells.tcl and scripts/hold_classes.py). The skew column is the capture clock arrival less the launch arrival at FF in the
flow's timing, on the extracted wires of the final database. For a port the launch has no clock latency, so
the figure is the capture arrival itself.

Before, on the final database of bde0548 (run hold-1, `make hold-report` on a rebuild of that commit):

=========================================  ======  =========  =======  ================
Class                                      Cells   Area um2   Ends     Skew, median ps
=========================================  ======  =========  =======  ================
Scan input of a flop (functional mode)     2,974   235.8      2,511    24.5
fakeregfile_128x64 inputs                  1,411   119.1      526      44.1
fakeram_256x128 inputs                     1,385   129.1      552      22.5
s_axis_b inputs                            642     58.7       258      165.1
rbus_in inputs                             544     43.0       425      160.2
s_axis_a inputs                            469     43.3       258      157.2
fakeram7_64x256 inputs                     403     33.6       261      22.4
Register to register (functional mode)     128     10.3       120      31.6
fakeram7_256x34 inputs                     104     9.2        44       20.6
Scan input of a flop (shift mode)          78      6.4        39       28.5
scan_in                                    12      1.0        10       152.1
Total                                      8,150   689.6
=========================================  ======  =========  =======  ================

The macro clock pins hung on the input net of the leaf buffer that clocks their input registers, behind a
buffer of their own, so they were clocked 22 to 50 ps after those registers at FF against a 50 ps hold on
their inputs. The stream and bus inputs count their zero minimum delay from the mean clock arrival while
their registers are clocked up to 28 ps after it. Each of the three repairs aimed 15, 15 and 5 ps past zero on
its own estimate, so an end moved by a few ps between stages took a cell at each. The changes:

- The macro clock pins join the net two levels above that leaf, which leaves them 1 to 32 ps after their
  launching registers.
- The stream and bus inputs get an HB4xp67 delay cell as their port buffer in place of a BUFx4.
- The HB delay cells are freed for hold repair only, since the platform's dont-use list bars every xp cell.
- Hold is repaired to -10 ps after the tree and -5 ps at global route, and to +5 ps on the detailed routes.

The margins were chosen from trial layouts of the bde0548 netlist with the macro clock change and the HB
cells freed (runs cts-1 to cts-6, files still being edited). Cells are those in the routed netlist, and slack
is the flow's own on the extracted routes. cts-6 adds the delay cells at the input ports, and its figures
are sign-off's `--only slack,clocks,electrical` on its final layout.

=======  =================================  ==========  ===========  ============
Run      Hold aims, tree/GRT/route          Hold cells  Setup at SS  Hold at FF
=======  =================================  ==========  ===========  ============
cts-1    15 / 15 / 5 ps                     7,248       +26.3 ps     +13.2 ps
cts-2    5 / 5 / 5 ps                       6,558       +32.0 ps     +9.7 ps
cts-3    0 / 0 / 5 ps                       6,373       +47.6 ps     +8.0 ps
cts-4    10 / 5 / 5 ps                      6,577       n/a          n/a
cts-5    -10 / -5 / 5 ps                    4,523       +22.6 ps     +5.4 ps
cts-6    -10 / -5 / 5 ps, port delay cells  3,055       +46.4 ps     +3.5 ps
=======  =================================  ==========  ===========  ============

The routed figures of cts-4 were not kept. At a 5 ps aim after the tree, freeing the HB cells gave 3,221 cells and 225 um2 of hold cells against 4,854
cells and 398 um2 with BUFx2 and BUFx4, at the same slack. Hanging the macro clocks one more level up, until
every macro met hold, cost 17 ps of setup at the tree against 4 ps for the level that was kept.

After, on the final database of 9c5e22b (run hold-2, `make hold-report` on signoff-5's layout):

=========================================  ======  =========  =======  ================
Class                                      Cells   Area um2   Ends     Skew, median ps
=========================================  ======  =========  =======  ================
Scan input of a flop (functional mode)     1,729   101.5      1,308    31.9
fakeregfile_128x64 inputs                  397     23.2       387      21.2
fakeram_256x128 inputs                     372     22.7       359      4.6
s_axis_b inputs                            366     21.6       196      172.2
Register to register (functional mode)     38      2.2        37       30.8
s_axis_a inputs                            36      2.1        36       158.8
scan_in                                    17      1.0        10       154.9
m_axis_c                                   1       0.1        1        156.1
fakeram7_256x34 inputs                     1       0.1        1        4.6
Untimed, into a port buffer                1       0.1        1        n/a
Total                                      2,958   174.5
=========================================  ======  =========  =======  ================

The largest class left is the scan input of flops in functional mode. The chains are stitched by location,
and on the layout of the hold trials 1,649 of the 1,698 chain links that still needed a hold cell ran between
registers behind different clock gates, or between gated and ungated registers, while only 49 of the 7,536
links inside one group did. Stitching each chain within its clock-gate group would remove most of them and
was not done.

============================  ====================  ====================
Figure                        signoff-3             signoff-5
============================  ====================  ====================
Hold cells                    8,150                 2,958
Hold cell area                689.6 um2             174.5 um2
Placed cells                  54,062                49,264
Cell area                     8,345 um2             7,812 um2
Power on the workload, TT     109.1 mW              108.3 mW
Static drop, worst rail       2.98%                 1.53%
Setup at SS                   +36.2 ps              +52.2 ps
Hold at FF, func / shift      +7.9 / +10.6 ps       +6.2 / +6.2 ps
Core-clock skew, SS / FF      40.1 / 40.1 ps        35.8 / 30.6 ps
Insertion delay, SS / FF      275.6 / 174.4 ps      271.1 / 169.5 ps
Clock-pin slew at TT          27.8 ps               28.2 ps
SLVT share                    2.9%                  5.6%
============================  ====================  ====================

Skew and insertion come from the project's target check, the rest from sign-off. Hold at FF lost 1.7 ps,
because the detailed-route repair now aims at +5 ps everywhere.

Routing trouble on the way
--------------------------

The grid and pin changes with the shared stage procedures, on the old netlist (route-2), routed with 0
violations, 2 trunk detours after the first clean-up round and none after it. The first layout of the new
RTL with the old hold settings (route-3) failed. Its trunk clean-up grew from 5
detours to 26 over three rounds, and the ECO stage's detailed route stood at 22,702 violations, most of them
M6 and M7 shorts, when it was stopped. A narrower clean-up in the routing stage (route-4) grew the same way,
to 20 detours, so it was not kept. With the new clock settings the routing stage left 3 detours after the
first clean-up and 0 after one round, and the ECO stage found none.

Sign-off
--------

Before the whole run, `--only slack,clocks,electrical` on the same layout (timing-1) read setup +52.2 ps
and hold +6.2 ps, which signoff-5 then confirmed.

signoff-5 is `make ci gds views check-rules check-targets equiv-final scan-shift-final` followed by
`signoff run signoff/spgemm_engine.toml --record` on commit 9c5e22b: SIGNOFF PASS, 28 checks passed, with
frozen, antenna, rebuilt, levels, faults and record not applicable (the record was written, not compared).

::

  PASS  mutants      2 of 2 items passed
  PASS  ir           drop/VSS 1.5264 % (at most 3), 10.7 mV at u_acc_ctrl.u_acc_rf_1_1.u_macro
  PASS  goals        5 of 5 items passed
  figures: synth_cells=40004 die_area_um2=34152 cell_area_um2=7811.8 power_mw=108.27
           setup_slack_ns=0.052228 hold_slack_ns=0.00617 sustained_fraction_of_peak=0.98313
  SIGNOFF PASS spgemm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff-6, `make signoff` on a fresh clone of b49acb9, passed the same way with the record compared, and its
final DEF and netlist equal signoff-5's.

Not checked: the memory timing and power remain estimates on typical-only views, and the drop at a top with
the chip's bumps was not analysed.
