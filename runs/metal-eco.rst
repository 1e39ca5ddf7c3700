Metal-only ECO of release 1.3
=============================

Release 1.3 makes a stop of the inputs complete in ordinary traffic (Interface specification, Stopping the
inputs). It is built from the spare cells of release 1.2, so that only metal and vias change (SpGEMM engine
plan, Release 1.3 ECO). This record gives the trials that led to the mapping that was kept, and how the result
was judged.

Changed logic
-------------

The comparison of the synthesized netlists of release 1.2 and of the patched copy (``make eco-plan``) named two
points that differ, the next state of ``u_ingest_a.u_input.ready_q`` and of ``u_ingest_b.u_input.ready_q``, and
one register without a partner, ``a_final_q``. The STATUS bits ``core_data_q[130]`` and ``[131]`` of the
snapshot register rest on that register and were not compared in full, as the run said. The synthesized patched
copy has 40,605 cells (``synth_cells`` of sign-off), against 40,128 for release 1.2; the difference is the
synthesis tool's own remapping and stays in that netlist, because the layout takes the spare netlist alone.

Each new function was written on nets of the release 1.2 database, found by simulating every net of the routed
netlist against the functions of the RTL on 4,096 random states of its registers, and each mapping below was
checked that way before it went to layout. The proofs are the equivalence runs at the end.

Trials
------

All trials ran ``make eco-layout`` at 8 threads on the release 1.2 database (commit 746c481's layout, which the
stages of main rebuild byte for byte). Slacks are the flow's own extraction, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 10 30

   * - Run
     - Mapping and routing
     - Setup (ps)
     - Hold (ps)
     - Outcome
   * - metal-1
     - 22 spares, the B held-beat flag taken from its own inverters, one detailed route of the whole design
     - -11.4
     - +8.4
     - the new loads slowed two inverters on the path into the B skid clock gate (88.6 and 119.5 ps)
   * - metal-2
     - buffers of the flag and the column offer at their drivers, whole-design route
     - +21.9
     - +8.4
     - the router cleaned the patches of 7,852 nets, and a neighbour broke the slew limit (324.3 against 320 ps)
   * - metal-3
     - every other net held as special wiring, the touched nets routed alone and spliced into the DEF
     - -87.6
     - +8.4
     - 25 nets added and 30 changed, but a gate of the A-closed logic stood by the B input, so the path went north and back
   * - metal-4
     - the B flag brought south once, the A-closed gates anchored by the STATUS registers
     - +24.6
     - +8.4
     - kept until the review, 56 nets rerouted
   * - metal-5
     - the flag set in reset (review S13-1), A_CLOSED low while STREAM_EN = 1
     - -17.6
     - +8.4
     - the last gate of B_CLOSED stood by the B input
   * - metal-6
     - B_CLOSED meets the late closed flag at its last gate by the register
     - +24.6
     - +8.4
     - 8 slew violations, the worst 431 ps on the weak OAI221 of the header state, whose new load stood 30 um away
   * - metal-7
     - the header gate and the column-offer buffer by the drivers that they read
     - +24.4
     - +8.4
     - 2 slew violations (327.6 and 320.2 ps) on the long wires south
   * - metal-8
     - a second buffer takes the column offer south, the closed flags read after their last inverters
     - +24.1
     - +8.4
     - every limit met, kept

metal-8 uses 26 spares in 11 groups (8 NAND2x1, 10 NOR2x1, 1 INVx2, 3 BUFx2, 2 AO22x1, 1 OAI22x1, 1 SDFHx1),
none farther than 25.0 um from its anchor. The spare flop is clocked by ``clknet_leaf_175_clk`` and joins chain
15 after ``u_window_dp.valid[0]``, 4.5 um away. ``scripts/def_diff.py`` on the start and the ECO DEF gives 26
nets added, 29 changed and none removed, the 55 that the plan derives, and the component sections hold the same
cells in the same places.

Timing of the changed logic
---------------------------

``make eco-report`` times the five register inputs that the change rebuilt on the extracted ECO layout:

::

  eco_report: slow_func: setup 50.9 ps, hold 175.8 ps at the rebuilt inputs
  eco_report: fast_func: setup 309.8 ps, hold 73.7 ps at the rebuilt inputs

The worst setup path through the spares runs from the port s_axis_b_tvalid through the old tready logic and
the AO22x1 that ORs the new term into ``u_ingest_b.u_input.ready_q``, which adds 73.7 ps to that port path.
The AO22x1 in front of the A tready register adds 66.6 ps to its port path in the same way. The spares' x1
drive costs most where a gate had to reach a driver 20 to 30 um away: in metal-6 a NAND2x1 load 30 um from a
weak OAI221xp5 gave that net 431 ps of slew, and the mapping of metal-8 keeps each gate by the driver that it
reads and buffers the long runs.

Sign-off's timing of the whole block is nearly unchanged: setup +35.1 ps at SS against +35.8 ps in release 1.2,
on the same lane-5 adder path, which the change does not touch (its 0.7 ps come from the clock tree, whose leaf
175 gained the spare flop as a sink; not traced further), and hold +8.4 ps at FF as before (run eco-check-1).

Equivalence
-----------

The direct proof of the ECO netlist against the patched RTL (``tools/equiv.sh``, mode replace, unknowns strict)
ended with exit 2 after 12 minutes, no relation between the registers found (run equiv-eco-1). The same job
proved the patched synthesis equal to the patched RTL in 16 s, and the ECO netlist, with the spare flop named
``a_final_q``, equal to the patched synthesis, so ``make eco-equiv`` proves the ECO in those two steps. A copy of
the ECO netlist with one spare NOR2x1 swapped for a NAND2x1 failed the second step. Sign-off's own equivalence
check of the ECO netlist against the patched synthesis, register by register, passes, and so does its RTL check.

Checks of the ECO layout
------------------------

eco-check-1 is sign-off on the ECO configuration with every check but the bench, coverage, mutants, gate
simulation, faults and record, on the metal-8 layout. 22 checks passed; goals failed only on the two bench
figures that the run did not measure.

::

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  figures: ... cell_area_um2=7451.1 ... power_mw=67.472 ... setup_slack_ns=0.03513 hold_slack_ns=0.008415
  frozen figures: cells_added 0, cells_removed 0, cells_moved 0, nets_rerouted 55

``make eco-check-spares`` passed (494 spares as placed, 26 connected as the ECO lists, the rest tied and open)
and failed on a list with one pin left out and on the release 1.2 spare table alone. ``make eco-check-targets``
passed 10 of 10, ``make eco-check-rules`` found 0 violations, ``make eco-scan-shift`` passed on all 17 chains
(chain 15 now 723 flops and inverting), ``make eco-four-state`` and ``make eco-macro-gate`` passed on the patched
RTL, and ``make eco-check-pins`` found the LEF pin shapes and the pin order equal to release 1.0's, with the PIN
blocks listed in another order than in release 1.0's LEF.

Bench of release 1.3
--------------------

The bench change (``eco/patches/20-stream-stop-bench.patch``) was written from the specification, apart from the
RTL patch, and its text lists the checks that the new rule changes. In run signoff-1.3 its 12 runs pass on the
patched RTL in 0.9 to 2.1 s each, and with the fault stop_rule_1_2, which brings back the stop of release 1.2,
all 12 fail. The stops in traffic of that run:

=====================================================  =========================================================
Item                                                   signoff-1.3
=====================================================  =========================================================
Stops in traffic                                       240 (17 to 23 a run), each reaching STATUS 0x3
Share of the bound used                                61.4% at most
Landing seen at the ports (104 stops)                  15 to 26 clk cycles after the write executes
                                                       (15:2 16:12 17:4 18:7 19:6 20:9 21:22 22:4 23:10 24:13
                                                       25:5 26:10)
Landing not seen (136 stops)                           checked over the window of the specification
ring_clk periods                                       7.02 to 13.0 ns, 10 ns in the workload run
A at landing: between packets / values / occupancy     139 / 72 / 28 / 1
/ header
B at landing: occupancy / values / between packets     102 / 75 / 55 / 8
/ header
C sink held during the stop                            69 stops
=====================================================  =========================================================

The key_distance case is played in the stops of every run, and the directed run plays capacity_marker. The
landings of the boundary sweep of +stop=boundary still fall 30 cycles after the write, because that run keeps
ring_clk at 10 ns for its sweep. A later revision of the bench change, which aims more headers at stops where
the other input pauses and sets the bench's time limit to 8 s, came after the sign-off run and was not taken.
