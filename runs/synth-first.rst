First synthesis
===============

The whole engine was synthesized flat at SS (0.63 V, 100 C) with LVT, RVT and SLVT cells, registers kept
one for one and the 79 instantiated clock gates kept. The netlist was built against 143 ps of setup
uncertainty (33 ps from the specification plus 80 ps of skew and 30 ps of clock derate), so that a stage
gets about 800 ps of logic, and then timed against the 33 ps of the constraints.

Result
------

=================================  ==========================
Item                               Value
=================================  ==========================
Cells                              40,709 (14 of them macros)
Registers                          11,801
Clock gates                        79
Area                               15,869 um2 (6,070 cells, 9,796 macros)
SLVT share                         7.0% (limit 28%)
Setup at SS, ideal clocks          +3.6 ps worst, no negative slack
Equivalence with the RTL           proved
=================================  ==========================

Cells by unit, from the synthesis report with the module paths kept in the cell names:

==============================================  ======  =====  ====
Instance                                        Cells   Flops  SLVT
==============================================  ======  =====  ====
u_window_dp (eight lanes)                       13,068  1,913  2,070
u_nz_issue                                      4,317   1,662  29
u_drain                                         4,123   1,907  23
u_ingest_b                                      3,622   1,262  50
u_ingest_a                                      3,316   1,229  43
u_acc_ctrl with the eight accumulator wrappers  1,934   867    0
memory wrappers of the six other macros         1,804   860    0
u_isect_sched                                   1,536   557    8
u_rbus_pipe                                     1,536   1,024  0
u_ring_node with its crossings                  928     386    0
u_event_counters                                565     128    49
reset synchronizers                             11      6      0
top level (port buffers, glue across borders)   3,949   0      561
==============================================  ======  =====  ====

The planned size was about 48,000 cells. Eight lanes is the only lane count that the architecture supports
without a window that crosses nonzeros, so the planned size was corrected to the measured one in the plan
and nothing was added to reach 48,000. About 9,500 of the cells are the inverters that keep each register's
polarity behind the kit's QN-only flops.

Lines from the synthesis report for the paths nearest the 800 ps stage budget::

  u_window_dp   u_add/mid_sum[27] -> lane addend[21]        SDC +4 ps   budget -106 ps
  u_bden_ram_0  u_ingest_b/occupancy_q[1] -> wd_q[116]      SDC +18 ps  budget -92 ps
  u_ingest_a    skid_valid_q -> nonzeros_q[7]               SDC +40 ps  budget -70 ps

The budget slacks are negative because the default build stops once its own layout estimate meets the
clock. A second build of the same RTL for speed met the budget in every unit with at least 99 ps to spare
for about 1,800 more cells, so the pipeline depth is not the limit and the default build was kept.

Before the whole design was put together, the back end alone (eight lanes, accumulator control with its
eight macros, drain) showed its first-half FP32 add 78 ps short of the stage budget. The distance-2 sum
was then captured into a per-lane addend register at I+2, so stage I+3 starts with no select, and the
second adder half forms its exponent variants beside the rounding. That moved the first half from +29 to
+166 ps in the speed build.

What was not checked
--------------------

This was timed with ideal clocks and wire-load estimates only. The SS access time of the typical-only
macro models is an estimate (1.5 times typical).
