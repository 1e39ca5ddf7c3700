Stream stop ECO
===============

Release 1.1 stops each stream input at its next packet boundary when STREAM_EN = 0 lands, and adds the STATUS
register and ID revision 0x02 (Interface specification, Stopping the inputs). The change came after release
1.0, so it is an ECO on the release 1.0 database: the RTL and bench changes are patches in eco/, and the
ECO stages in eco/ bring the changed logic into the 1.0 layout with every 1.0 cell left where it is. The
plan describes the stages (SpGEMM engine plan, section Release 1.1 ECO). This record gives what the ECO
changed and how it was judged.

Changed logic
-------------

Synthesis of the patched copy in run stop-2 gave 40,755 standard cells against 40,004 of release 1.0, with 6 more
registers. The rest of the difference is the synthesis tool's timing-driven mapping, which takes a new path
as a whole, and stays in the synthesized netlist only: the layout takes the changed cones alone. The comparison of the two synthesized netlists (``make eco-plan``, run stop-2) named
message_q[16] and message_q[17] of the ring node as changed (the ID revision bits), and the cone script added
every register input that reads a new register: both tready registers, message_q[8] and message_q[9] (the
STATUS read) and the ring side of the two new snapshot bits. The plan holds 12 register inputs and their
cones of 267 cells.

=============================================  =========================================================
Register                                       Change
=============================================  =========================================================
u_ingest_a.u_input.packet_open_q, u_ingest_b   new, the packet state of each input, on the clock leaf of
                                               head_age_q[0], stitched into chain 2 and chain 14
u_ring_node.u_snapshot_crossing.core_data_q    new bits 130 and 131 (A_CLOSED, B_CLOSED), on the gated
                                               leaf of core_data_q[13], stitched into chain 12
u_ring_node.u_snapshot_crossing.ring_data_q    new bits 130 and 131, on the gated leaf of ring_data_q[13],
                                               stitched into chain 16
u_ingest_a.u_input.ready_q, u_ingest_b         new input logic: stop at the tlast beat
u_ring_node.message_q[8], [9], [16], [17]      new input logic: STATUS read and ID revision
=============================================  =========================================================

The sweep removed the 26 cells of the old cones that drove nothing once the new cones were in: 20 gates of the
ring node's read multiplexer, one gate of each old tready input, _11311_ (an OR4 of the old cones) and
three repair inverters of release 1.0 on those cones (rebuffer2128, rebuffer3503, rebuffer3504).

Layout changes
--------------

The three stages ran on commit 441101f, and again with the same final DEF on 9ab12cc, in about one minute at 8 threads (run stop-2). The import created
the 6 registers and the 267 cone cells, legalized them alone with every 1.0 cell locked (the largest move from the
mean place of a cell's neighbours was 4.6 um), and swept the 26 cells. The repair held and locked every 1.0 cell
and added 33 buffers and inverters for slew, setup and hold, and sized 36 of the ECO's own cells. The routing
stage put back 89,776 of the 90,053 fillers of release 1.0 under their own names, filled the 277 sites that
the new cells took and the sites of the swept cells with 502 new fillers (prefix ECOFILL\_), and routed.

==============================================  ================================================================
Figure                                          Value
==============================================  ================================================================
Cells added (sign-off frozen check)             306: 6 registers, 267 cone cells and 33 repair cells
Cells removed                                   26, all listed under the frozen table's exceptions
Cells resized, cells moved                      0 and 0 of release 1.0
Nets rerouted (sign-off)                        1,530
Nets added, removed, changed (def_diff.py)      309, 26, 1,198
Layers of the added and changed nets            M1 1,502, M2 1,507, M3 1,465, M4 568, M5 255, M6 118, M7 86 nets
Router violations, rule reports                 0; reserved tracks, clock trunks, padding 0 violations
==============================================  ================================================================

Most changed nets are neighbours that the router moved while it reached the new pins on M1 to M3. The 118 and
86 nets on M6 and M7 include clock trunks that the routing stage brought back up, and the reserved-track
report stays clean. The counts come from ``python3 scripts/def_diff.py build/flow/final.def
build/eco/src/build/flow/final.def``.

Timing, power and drop
----------------------

=======================================  ====================  ====================
Figure                                   Release 1.0           Release 1.1
                                         (signoff-5)           (signoff-eco-3)
=======================================  ====================  ====================
Setup at SS, func                        +52.2 ps              +52.0 ps
Hold at FF, func and shift               +6.2 ps               +6.2 ps
Setup at SS, shift                       +761.1 ps             +761.0 ps
Clock skew SS / FF (check-targets)       35.8 / 30.6 ps        36.0 / 30.6 ps
Power on the workload at TT              108.27 mW             108.29 mW
Static drop VSS / VDD                    1.53% / 1.33%         1.53% / 1.33%
Placed cells, cell area                  49,264, 7,812 um2     49,544, 7,836 um2
Wire length                              497,524 um            503,465 um
=======================================  ====================  ====================

The worst paths of the block are those of release 1.0. At the 12 rebuilt register inputs, ``make eco-report``
on the extracted stop-2 layout (again in release-1.1) gives setup +146.7 ps at SS and hold +43.3 ps at FF in the flow's own timing. The
tightest of them is the tready register, which now reads tvalid and tlast of its port behind the port buffer.

Checks
------

=========================================  ================================================================
Check                                      Result on the stop-2 layout, again in release-1.1
=========================================  ================================================================
Frozen (sign-off)                          PASS, 7 of 7: ports, pins, pin order, outline 0 changes; clock tree 6 and
                                           placement 26 changes, all listed; 0 listed names unused
Equivalence of the ECO netlist, own        PASS with unknowns strict against the patched RTL (eco-equiv)
Four-state on the patched RTL              PASS, 1,883 clk and 205 ring_clk edges, 0 unknown
Scan shift of the ECO netlist              PASS, 17 chains, 723/724/723 on chains 2/12/14, 250 on chain 16
Rule reports                               0 violations (reserved tracks, clock trunks, padding)
Own targets (check-targets)                10 of 10 passed
Abstract and pin order against 1.0         pin_order.csv equal, 1,898 signal pins of the 1.1 LEF equal to
                                           the 1.0 pin order and routed pins
Sign-off, record run                       SIGNOFF PASS, 29 passed, signoff-eco-3 (22 min 43 s at 8 threads)
=========================================  ================================================================

Lines of signoff-eco-3::

  PASS  frozen       7 of 7 items passed, 173 s
          note: clock_tree: frozen.except allows 6 changes
          note: placement: frozen.except allows 26 changes
  PASS  bench        16 of 16 items passed, 812 s
  PASS  coverage     3 of 3 items passed, 904 s
  PASS  gatesim      24 of 24 items passed, 1056 s
  PASS  rtl          7 of 7 items passed, 1260 s
  PASS  mutants      2 of 2 items passed, 1356 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS spgemm_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures were cells_added 306, cells_removed 26, cells_resized 0, cells_moved 0 and
nets_rerouted 1,530, and the goals cells_moved 0 (at most 0) and cells_added 306 (at most 400) passed.
Coverage was 96.84% of lines and 93.88% of branches, and mutants 27 of 30 and 19 of 20. The three survivors
of the 30 are those of release 1.0 (runs/mutants.rst). In control logic, release 1.0's survivor 109 was set
aside by sign-off's rule and redrawn, and mutant 111 survived (ingest_a.sv line 227, row_full_next stuck at 1
inside the header branch). Reading the RTL, the value it changes is written again before it is used between
rows, so it looks equivalent, but no proof of that was run. Sign-off's RTL check proved 11,386 of the 11,807
registers' next states, and the rest passed 64 random runs of 20,000 cycles.

What failed on the way
----------------------

- The first bench of the change (the stop with tready every other cycle while a stop waits for tlast) let
  tready fall inside the packet. The review of the change found it (Design review, S2), and the RTL patch now
  keeps tready up to the tlast beat.
- The first repair used a hold margin of +5 ps, which reached the release 1.0 paths through the estimate on
  global routes and added 1,840 delay cells, and repair with no margin still padded 2,387 endpoints by 1,828
  cells. A margin of -0.1 ps repairs only real misses.
- Repair shifted 1.0 neighbours by a site to make room for its cells, until the 1.0 cells were locked.
- A partial sign-off run on the first ECO layout (run signoff-eco-1) failed parasitics on 14 nets (new
  registers named with bare brackets, read as bus bits in the DEF), the port-buffer item on 6 input ports
  (cone cells joined the ports ahead of their buffers) and LVS and routing on two M1 shorts with fillers put
  back after routing. The import now escapes the names, joins ports behind their buffers, and the fill goes in
  before the router (run stop-2). The next partial run (signoff-eco-2) passed every check it ran.
- Changing the tools' make include rebuilt release 1.0, since its content is an input of every stage. The
  rebuild gave the same final DEF and netlist, and the ECO's commands now stand in a make include of their own.

Open
----

- The bench cannot see room at the ports, so after the landing it checks full rate inside a packet exactly
  while the source waits (tready high in every cycle) and otherwise by at least one pair of beats taken in
  consecutive cycles.
- Two checks of the stop bench have not been seen to fail on a bad input: the check that the landing falls 2
  to 10 ring_clk periods after the write executes, and the check that the probe input stays closed after the
  landing. The landing fell 30 clk cycles after the write in every run, so the window check saw one point.
- A stop during ordinary traffic often does not complete, because the A input usually runs ahead and takes a
  header that the engine holds until a row retires (Interface specification, Stopping the inputs).
