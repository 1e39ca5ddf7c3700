Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. Every finding
below has a failing case. The plan and the Interface specification now carry
each fix, and the last column names the testbench run or the flow run that
shows it holds. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Forwarding covered only the sum register. A beat compared at I+3
       missed the sums written in I to I+2, so when pair k1 ends with
       nonzeros in rows 14 and 15 and pair k2 starts in row 14, the products
       of the beat four cycles earlier were lost. A one to three beat bubble
       between same-row nonzeros did the same.
     - serious
     - Each lane loads an addend register at I+2, youngest first, from the
       adder output of the beat two cycles earlier as it enters the sum
       register, the sum register, two history registers, the bank data when
       its written bit is set, or +0. The compares are made at I-1, so I+3
       starts from two registers with no select.
     - revisit case in +test=directed and +test=directed +seed=3
       +backpressure, +test=backpressure +seed=2 +case=revisit +a_gap=0
       +b_gap=60 +c_drop=10 (the B gaps give the odd distances), every C
       element compared bit for bit
   * - R2
     - The accumulators were never cleared, so the first tile in each slot
       added onto the macros' power-up contents, and after a reset in
       mid-tile a reused slot returned old plus new sums.
     - serious
     - A written bit per {slot, row, bank}, cleared by reset and when the
       drain takes a slot. A clear bit selects +0 and makes the drain send
       zeros.
     - every case in +test=directed starts after power-up with untouched
       rows and macro models that start unknown, +test=core_reset +seed=4
       and +test=core_reset +seed=10 replay a case after a mid-tile reset
   * - R3
     - At 7, 9 or 10 lanes nearly every beat reads both dense B macros, so B
       expansion only runs in stalls. At 10 lanes a pair takes 41 + 32 cycles
       and the engine reaches at most 5.6 products per cycle.
     - serious
     - LANES is 8. Six would need a window that crosses nonzeros, and any
       other count is an architecture change with its own review. The size is
       corrected to what synthesis gives, not padded.
     - first synthesis, 40,709 cells at LANES = 8 (Plan, Size)
   * - R4
     - An A row and a B column with no common k wrote nothing, so their C
       tile was never sent and the row never retired. An empty last pair lost
       the end of the job, and J = 0 never retired.
     - serious
     - The scheduler queues an end-of-column token behind every B column,
       and it passes through issue in order. An empty pair passes only the
       token, and J = 0 retires at the header.
     - empty case in +test=directed (no common k, last pair empty, J = 0,
       empty B and A occupancy, empty tile bitmaps)
   * - R5
     - At power-up a gate enable reset to 0 kept the gate shut through
       reset, so the group behind it kept unknown state and m_axis_c_tvalid
       was unknown after release.
     - serious
     - The synchronized reset is ORed into the enable of every gate on
       resetting registers, and the gate latency is counted in the minimum
       reset length.
     - four-state run, +test=both_resets +seed=6 from a random start state
   * - R6
     - The reduction bus was reset with the engine, so a core reset in
       mid-traffic corrupted other engines' data on the bus.
     - serious
     - The 1,024 bus flops take no reset and no other logic. They stay in the
       scan chains.
     - +test=core_reset +seed=4 and +test=core_reset +seed=10 with random
       bus data every cycle and the two-cycle latency checked throughout,
       +test=workload
   * - R7
     - A configuration write followed by a core reset left the core at its
       reset value while the ring read back the written one. Two writes
       during a core reset overwrote the held data, and a snapshot cut by a
       reset was captured as zeros or mid-change.
     - serious
     - The master copy lives on the ring side with a dirty bit that resends.
       The core asks for the whole set after it leaves reset, lands only a
       value loaded in answer, and keeps both tready outputs low until then.
       The handshake data registers take no reset and change only while
       their request is low.
     - +test=config_cut +seed=8, +test=ring_reset +seed=5,
       +test=both_resets +seed=6, each with a readback and a job
   * - R8
     - The kit models of two fakeram types OR new data into old. A reused
       dense B slot holding 1.0 that receives 2.0 reads back as infinity, and
       absent elements keep stale values.
     - serious
     - The project has its own model of each of the four macro types, with
       overwrite, unknown contents at start and a stated read-during-write.
     - slot_reuse case in +test=directed (20 matching B tiles in one column
       wrap the 16 dense B slots), +test=backpressure +seed=9
       +case=slot_reuse +c_drop=45 +c_stall=300, +test=workload
   * - R9
     - With a purely registered m_axis_c_tready the drain saw a stall a cycle
       late and overwrote beat 5 with beat 6.
     - serious
     - m_axis_c_tready drives the load of the output register and the read
       of the four-entry beat buffer in front of it, which serves as the
       skid buffer, with 633 ps inside the block. A read is granted only
       while the buffer has room for every read in flight. The tready
       outputs still come straight from registers.
     - +test=backpressure +seed=1 and +test=backpressure +seed=9
       +case=slot_reuse +c_drop=45 +c_stall=300, random C backpressure with
       single-cycle drops and every element compared
   * - R10
     - The single-port A memories had no arbitration, so ingest writes for
       the next row collided with issue reads about twice a row.
     - serious
     - Issue reads go first. Ingest holds its beat for a cycle, which drops
       s_axis_a_tready for one cycle.
     - +test=workload with back-to-back A rows, +test=backpressure +seed=2
       +case=revisit +a_gap=0 +b_gap=60 +c_drop=10 (three A rows with no
       gaps)
   * - R11
     - The stage budget left out clock to Q, skew, clock derate and the SS
       slow-down of typical-only macros. About 800 ps of logic remain per
       stage, not 950, and a macro access may be nearer 330 ps than 218.
     - serious
     - The budget is restated in the plan. Macro outputs go straight into
       registers and macro inputs come from registers.
     - first placement, setup closed at SS after repair with a worst slack of
       +43.1 ps (ideal clocks)
   * - R12
     - A BF16 product is not always exact in FP32. 2^100 x 2^100 overflows
       and a product near 2^-140 is subnormal.
     - minor
     - Each product is rounded to FP32 before its add. Overflow gives a
       signed infinity and a result below 2^-126 a signed zero.
     - fp_special case in +test=directed, model checks
   * - R13
     - The drain's clear write met the datapath's write on the same bank.
     - minor
     - Removed by the R2 fix, because the drain no longer writes.
     - covered by the R2 and R9 runs
   * - R14
     - About 1,500 to 2,000 flop-driven macro inputs need a hold buffer at
       FF, and these were outside the cell and area budgets.
     - minor
     - About 2,000 buffers are added to the layout budget.
     - first routed run, with the hold buffer count
   * - R15
     - 48,000 cells at 0.15 um2 is 7,200 um2, and the reduction bus is 1,024
       flops with no other logic.
     - minor
     - Figures corrected in the plan, and the outline is now derived from
       the synthesized area.
     - none needed
   * - N1
     - A reset asserted asynchronously forced tready and tvalid low at an
       arbitrary time, so a running neighbour saw the change inside its setup
       window and could take or lose a beat.
     - serious
     - Reset assertion is synchronized as well as release. The handshake
       output registers are cleared one edge before the logic behind them
       enters reset, with no asynchronous gating, and these cycles are in
       the minimum reset length.
     - +test=core_reset +seed=4, +test=core_reset +seed=10 and
       +test=ring_reset +seed=5 (no beat taken or lost around the reset
       edges), four-state run
   * - N2
     - After a core reset in mid-packet the engine took a beat from the
       middle of the source's packet as a header, and B columns left from the
       abandoned row paired with the next A row.
     - serious
     - tuser on both inputs carries a restart marker. After a core reset each
       stream discards beats up to a header with tuser = 1, which the source
       sets on its first A and B packets.
     - +test=core_reset +seed=4 and +test=core_reset +seed=10 (replay after
       a mid-packet reset), restart case in +test=directed
   * - N3
     - The ring input could not refuse a byte while the node was in reset,
       and a message cut by a reset misframed the ring from then on.
     - serious
     - Ready in both directions (ring_out_ready, ring_in_ready) and a
       first-byte marker (ring_in_first, ring_out_first). Store-and-forward
       nodes drop a truncated message and resume at the next marker.
     - +test=ring_reset +seed=5 (reset in mid-message), +test=ring +seed=7
       (cut messages and stray bytes)
   * - N4
     - A core reset opened the clock gate of the snapshot data register while
       the ring was still sampling it, so the ring could capture counters in
       the middle of being cleared.
     - serious
     - Reset is left out of the gate enables of both handshake data
       registers. Their data holds through a reset until the receiver's
       synchronized request must have fallen, and that time is in the minimum
       reset length.
     - +test=both_resets +seed=6, with core resets in steps across counter
       snapshot transfers and every counter read checked against a whole
       snapshot

Review of the stream stop
-------------------------

Release 1.1 changes the interface: STREAM_EN = 0 stops each stream input at its
next packet boundary (Interface specification, Stopping the inputs). The
change was reviewed like the plan, against the requirements, the
specification and the RTL change, by working the cases of the table in
Stopping the inputs through both, with a unit testbench of stream_input
(200,000 random cycles in three pop rates) and the project bench with one
added stop scenario. The fixes are in the specification and in the RTL and
bench patches of eco/, and the last column names the run of the patched bench
or the flow run that shows each. Eight runs of the patched bench go on, after
their own test and both resets, with one stop scenario each (+stop=NAME).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A stop hung for good while one input waited inside a packet for data
       of the other, closed input. Beyond the two header waits that the
       specification listed, A occupancy and value beats wait for bitmap
       entries and value lines that resident rows hold until their B columns
       arrive (workload with B paused after column 1: STATUS stayed 0x2).
     - serious
     - The specification lists every hold, says that the stop then does not
       complete, that STATUS stays at 0x1 or 0x2, and how software resumes.
       A stop that needs no data from the other input completes. The engine
       keeps one STREAM_EN for both inputs, as the change asks.
     - +test=core_reset +seed=4 +stop=held (STATUS 0x1, then 0x2, and
       STREAM_EN = 1 completes the work)
   * - S2
     - With tready pulsed every other cycle while a stop waited for tlast,
       tready fell inside the packet, which the change forbids.
     - serious
     - tvalid and tlast reach the packet register and the tready register
       through a few gates, so tready stays up to the edge that takes the
       tlast beat. tready itself is still a register, and the port budget of
       the stream inputs holds (sign-off timing of the ECO layout).
     - +test=backpressure +seed=1 +stop=boundary (tready every cycle inside
       the packet, tlast taken as offered), port monitor in every run,
       sign-off timing of run signoff-eco-3
   * - S3
     - The bench still checked release 1.0: ID 0x53470108 and no beat
       while STREAM_EN = 0, so four runs failed on the patched RTL, and no run
       covered STATUS or a stop case.
     - serious
     - The bench patch in eco/ checks the new ID and STATUS, and adds a run
       for each case of the table with a port monitor in every run.
     - the 12 runs of the patched bench, run signoff-eco-3
   * - S4
     - The ECO clause of the requirements was not met: no patch applied to a
       copy, no ECO configuration and no script on the routed database.
     - serious
     - make eco applies the patches to a copy, and the ECO stages and their
       sign-off configuration with a frozen table follow.
     - runs stop-2 and signoff-eco-3
   * - S5
     - The Handshake conditions and the closing rule contradicted the
       landing-cycle rule when the input accepts a first beat in the landing
       cycle.
     - minor
     - Both now name the cycle before the landing and the beat accepted in
       the landing cycle.
     - +test=backpressure +seed=1 +stop=boundary (header in the landing
       cycle, tlast before it)
   * - S6
     - The landing cycle is inside the design, and the specification gave
       only its latest time, so a bench could not decide which packet is the
       last one taken.
     - minor
     - The specification gives the earliest landing (two ring_clk periods
       after the node executes the write) and the latest, and the bench
       accepts a close at any tlast in that window.
     - +test=backpressure +seed=1 +stop=boundary (landing 2 to 10 ring_clk
       periods after the write executes)
   * - S7
     - "tready is high only when" read as a bound, not as the exact rule.
     - minor
     - The rule now says "exactly when" with the room of Handshake.
     - +stop=boundary, +stop=skid and +stop=toggle runs (full rate after
       the landing)
   * - S8
     - After a core reset, reads return the snapshot from before it until a
       new snapshot arrives, and STATUS reads 0x3 while the core waits for its
       configuration. The specification said neither.
     - minor
     - Both are in Core reset alone and in the table.
     - +test=core_reset +seed=10 +stop=core_reset, +test=config_cut +seed=8
       (STATUS 0x3 while the core waits)
   * - S9
     - The 22-period wait for STATUS named no reference point and left out
       the edges that metastable synchronizer stages add.
     - minor
     - The wait is 23 ring_clk periods, counted from the edge that sends
       the first byte of the write done, and the landing and snapshot
       bounds that it rests on include the edges that metastable
       synchronizer stages add and the second handshake that a write
       executed after a core reset, before the configuration has landed,
       can need (run bounds-1.6c).
     - every stop run, which reads STATUS from 22 ring_clk periods after
       the write done; the 23rd period is needed only by a write executed
       after a core reset before the configuration has landed, and STATUS
       then reads 0x3 both before and after STREAM_EN = 0 lands
   * - S10
     - The ID's lane field was a literal rather than LANES, and a driver
       that compares the whole ID rejects release 1.1. A stop also needs a C
       sink that keeps taking beats, and a ring reset abandons a stop.
     - note
     - ID_VALUE takes LANES. The specification and the integration notes
       say to compare bits 31:16, that a stop needs the C sink and that a
       ring reset reopens the inputs.
     - ID read in every run, +test=ring_reset +seed=5 +stop=ring_reset (a
       ring reset abandons the stop)

Review of the memory clock gating
---------------------------------

Release 1.2 gates the clock of every memory macro and drops the accumulator
register-file reads and writes whose data is never used (SpGEMM engine plan,
Memory clock gating). The change alters the microarchitecture, so it was
reviewed before it was taken, against the requirements, the specification and
the RTL change, by reading the cases through and with differential
simulations of the old and the new RTL (run review-1.2). These probes were run
for the review and are not part of the repository: the three SRAM wrappers and rf_acc, old
against new, over 100,000 random cycles with random resets (0 mismatches; a
gate enabled by rd_en | wr_en gave 85,412), and acc_ctrl with the real
window_dp and drain, old against new, on random issue streams with
same-key distances of 2 to 8, heavy revisits, slot reuse, C back-pressure of
5 to 60% with stalls up to 300 cycles and up to 340 core resets a run (seeds
1, 11 to 14 and 21, up to 300,000 cycles each, 0 mismatches, about 19,000
dropped writes at each distance of 3, 4 and 5; a rule widened to the other
half gave 734 mismatches and a drain read with the wrong written bit 114).

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 26 20

   * - Id
     - Finding
     - Severity
     - Resolution
     - Evidence
   * - R12-1
     - The clock tree stage detached every macro clock pin and hung it on
       the ungated tree, which would have undone the gating and left the
       layout unlike the RTL.
     - serious
     - The clock tree stage detaches the clock input of each macro's own
       gate instead and hangs the gate where the macro buffer stood. It stops
       with an error if a macro clock pin has no gate of its own.
     - run int-1 (cts: 22 macro clock gates detached), sign-off's rtl and
       equiv checks of the release run
   * - R12-2
     - ICGx1 gives 220 ps of slew at TT into the 25 fF macro clock pin,
       against a limit of 60 ps, and a later macro clock costs hold buffers
       at about 1,500 macro inputs.
     - serious
     - The stage sizes each macro gate to ICGx8DC, whose delay and slew at
       the pin are close to those of the BUFx8 it replaces, at the same place
       in the tree.
     - sign-off clocks and electrical checks and ``make hold-report`` on the
       release layout
   * - R12-3
     - The specification had no text for the change.
     - minor
     - The plan has the rules and their reasons (Memory clock gating).
     - this table
   * - R12-4
     - The locked bench drops writes at distances 3 to 5 only 0 to 6 times
       a run, so it barely checks the write rule there.
     - minor
     - Closed in release 1.3. The case key_distance gives 266, 230 and 260
       same-key writes at distances 3, 4 and 5 at full rate, and the bench of
       release 1.3 plays it in every run. ``make key-distance`` counts them
       and fails when the drops leave the rule.
     - run cases-1; ``make key-distance`` (fails on a copy without the
       distance-5 term)
   * - R12-5
     - No check guards the saving: a gate held open or an extra access
       changes no output.
     - minor
     - Closed in release 1.3. ``make macro-gate`` counts, for each of the 22
       macro clock pins, the edges in cycles without an access on the
       workload, and fails on any. It runs in ci and on the ECO copy.
     - run gatecheck-1 (20,708 edges without access with the bitmap memory's
       gate enable tied to 1)
   * - R12-6
     - read_enable has become a near-critical path (75 ps at synthesis) to
       four gate enables and four macro pins along a 134 um column.
     - note
     - Watched at layout.
     - sign-off slack of the release run
   * - R12-7
     - The rules remove every read and write of one register-file address
       in the same cycle, which the macro model reads as unknown.
     - note
     - Stated in the plan.
     - differential probe (0 such cycles against 33,407 in release 1.1)
   * - R12-8
     - In shift mode the macros are clocked every cycle and take random
       writes from the shifting registers, as in release 1.1.
     - note
     - None. The memory contents are undefined after shift.
     - wrapper probe in shift mode
   * - R12-9
     - The cell cost of the change was quoted as a whole-netlist difference,
       which synthesis varies by several hundred cells.
     - note
     - The cost is acc_ctrl's 27 cells and the 22 gates.
     - synthesis of the change and of the unchanged RTL
   * - R12-10
     - Under the four-state simulator every bench run reports an unknown
       ring control output at about 34 ns, on the old and the new RTL, while
       sign-off's two-state bench passes.
     - note
     - Explained in release 1.3. The output is ring_out_first, unknown only
       while the ring reset is still held: the bench reads it in the time
       step of the fourth ring_clk edge, before the delayed ring reset
       reaches its flop. The release 1.3 bench checks it from the next edge.
     - run fourstate-1 (all 12 runs, one line each at 30.3 to 39.5 ns, with
       ring_rst_n released at 80 to 171 ns)

Review of the release 1.3 stop
------------------------------

The stop of release 1.3 changes the behaviour at the ports, so it was reviewed before it was built, against
the requirements, the Interface specification (Stopping the inputs) and the RTL patch, by reading the cases
through and by simulation of the patched RTL (run review-1.3). The review's own bench played random traffic
with stops that landed at every packet position of both inputs and in every wait case, with and without C
back-pressure, with core and ring resets during stops, and compared every C beat with the model. 660 runs
with about 970 landings gave no failure of the stop rules, and five faults planted in copies of the patch
were each caught. The bound of the specification held in about 1,200 completed stops, with 94.3% of it used at
most, where B waits while A takes long runs of rows with J = 0 made of empty present tiles. These benches were
written for the review and are not part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 26 20

   * - Id
     - Finding
     - Severity
     - Resolution
     - Evidence
   * - S13-1
     - The new A-closed flag was cleared in reset, so the first snapshot
       after every core reset, and at power-up, read STATUS 0x0, where the
       specification (Resets) gives 0x3 until the configuration has landed.
     - serious
     - The flag is set in reset. It stays set while STREAM_EN = 0 and falls
       in the cycle after STREAM_EN = 1 lands.
     - review-1.3 reset sweep (24 of 84 runs failed before, 0 after);
       sign-off's rtl and equivalence checks and the bench of release 1.3
   * - S13-2
     - A_CLOSED showed one cycle after the A rule of the specification,
       because it comes from a register.
     - minor
     - The specification says that A_CLOSED shows from the cycle after the
       A input is closed.
     - review-1.3 trace of an idle stop
   * - S13-3
     - In the cycle where STREAM_EN = 1 lands, STATUS read 0x1.
     - note
     - A_CLOSED is taken low while STREAM_EN = 1 is in force.
     - review-1.3 logs; bench of release 1.3
   * - S13-4
     - The wait of a B packet for room in the dense B memories cannot
       happen, because at most 8 of the 16 slots were ever used. B waits for
       the scheduler to take its events instead.
     - note
     - The specification names the scheduler's issue queue and C slots.
     - review-1.3 (largest use 8 slots)
   * - S13-5
     - The bound is a true upper bound. The closest case used 94.3% of it.
     - note
     - None. The closest case is kept in mind for the bench.
     - review-1.3 (6,037 cycles against a bound of 6,401)
   * - S13-6
     - Older stop wording remained in Configuration and counters and in the
       integration notes of release 1.1.
     - minor
     - Both now say what release 1.3 does.
     - this table
   * - S13-7
     - The request for one more packet did not take the landed
       configuration, so tready stayed low before landing only by an
       invariant.
     - note
     - The request takes the landed and reset terms of the rest of tready,
       as the Handshake section requires (the patch was changed before the
       review's copy was read).
     - equivalence of the ECO with the patched RTL
   * - S13-8
     - A comment named the flag as closing both inputs together.
     - note
     - The comment says that A closes for good, then B.
     - this table

The review also worked these cases through and found nothing: a B header waiting for its A row (231 runs, 944
extra A packets, each needed), an A header waiting on four resident rows (205), A beats waiting for lines,
bitmap entries or issue reads (240), B waiting on the scheduler and the C sink (267), C back-pressure (481) and
C sinks that stop for up to 3,000 cycles, landings inside packets (A 528, B 470), in the cycle of a first beat,
a tlast beat or a header-only packet, B ahead at landing (206), malformed packets and rows over capacity, core
resets during stops with up to 200 discarded beats and a second stop during the discard, ring resets during
stops, STREAM_EN = 1 before completion (128) and up to three stops a run. Removing any of the three masks of the
change (the finished row, the beat held by B, the offered column) was caught. Gate-level simulation, timing
and the spare mapping were left to the layout checks.

Review of the compact derivative
--------------------------------

The plan's section Compact derivative was reviewed before its layout against
the requirements, the Interface specification and the plan sections it builds
on (Floorplan, Power grid, Clock, Spare cells, Release 1.4 speed grade), in
run review-1.5. The cases were worked through by hand and checked by counts
on copies of the first compact layout (run compact-3) and of the standard
layout built by the same scripts. A static drop estimate was run with the
power-grid analyzer on both final DEFs. The layout flow and sign-off were not
part of the review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C15-1
     - The spare-cell spread collapsed. Groups 26 to 33 got the same centre
       (109.08, 102.60 um), so 11 of the 38 groups stood side by side in one
       row, with every free point within 48.3 um of a group, 95% within
       26.8 um, and the nearest other group 2.3 to 45.4 um away. The
       farthest free samples lie in the pair channels and tier rows, where
       no group fits, and each snapped to the same place at the top of the
       lane band. The 4.32 um macro clearance also keeps every group out of
       the pair channels, so their north ends are 40 um from any group.
     - serious
     - Group centres keep 6.48 um apart in the spread and in the last snap,
       and the stage stops if no place keeps that spacing. The standard
       outline's centres do not move. Groups stay out of the pair channels,
       because a group there would take the rows of the registers that
       face the macro pins; the plan gives the compact figures.
     - run compact-6: 38 distinct centres, nearest other group 6.5 to
       41.0 um, every free point within 46.1 um, 95% within 26.7 um;
       ``make check-spares`` in the sign-off prerequisites
   * - C15-2
     - The compact outline starts at 62.1%, while the floorplan check of CI
       and ``make check-targets`` compared the start utilization with 52%
       within 2 points, so both would fail on the compact layout. The
       compact limits say about 64%, the plan 62.1%.
     - serious
     - The start utilization is an outline setting: 52% for the standard
       outline and 63.4% (the release 1.0 start area over the compact core,
       the limits' figure) for the compact one. The plan says both figures
       and which netlist each counts.
     - run compact-6: check-targets 62.3% at the start against 63%, pass;
       ``make check-floorplan OUTLINE=compact`` in CI
   * - C15-3
     - The restitch by clock leaf that the plan relies on was not in the
       flow, and the scan inputs had no delay cell. The first compact layout
       held 1,478 hold cells (bound 1,500) and about 211 on scan inputs
       (bound 100). A gate of +20 ps after the global-route repair does not
       secure the 30 ps setup goal, since restitch-3 ended at +25.3 ps at
       sign-off.
     - serious
     - The restitch and the scan-input delay cell are back as the setting
       scan_restitch_by_leaf, on for the compact outline. The compact
       layout repairs setup to a 25 ps margin in the tree and routing
       stages, and is judged at sign-off's slack check. The hold-cell
       result is in the plan, section Compact derivative.
     - runs compact-6 and compact-10 (hold cells and setup), signoff-1.5a (whole sign-off, failed on port_buffers only), signoff-1.5 (whole sign-off of compact-11, SIGNOFF PASS)
   * - C15-4
     - The bus does not run straight. 27 bits sit on M6 tracks with riser
       vias every 2.56 um, 221 of the 512 rbus_in delay cells stand in the
       7.2 um rows between the A bitmaps and A values, and only 222 west,
       38 middle and 227 east segments keep their pin's track. Timing is
       met.
     - minor
     - The plan describes the bus as routed. The pin rule is release 1.0's
       and was kept, so that pins stay at the height of their row.
     - run compact-9 timing budget, reduction-bus class
   * - C15-5
     - A trunk wire on M6 with double spacing needs a window whose two other
       free tracks are empty. Of the 558 windows of the compact core, only
       37 are free of bus bits and risers (88 of 617 in the standard core),
       so the router moves 425 bus bits aside where trunks cross.
     - minor
     - The plan states that the trunk takes precedence and bus bits leave
       their track where a trunk crosses.
     - ``make check-rules OUTLINE=compact``: clock_trunks 0 violations
   * - C15-6
     - A pair channel worked through: 192 flops with padding, about 146 hold
       cells and 64 inverters need about 6,300 of 11,650 sites (54%); the
       layout fills the channels to 53 to 67%. Each channel row carries a
       tap at each end, and no cell is over 24.9 um from a tap. Measured
       widths are 9.77 um of channel, 5.45 um of rows and 2.02 um between
       back-to-back pairs.
     - note
     - None. The plan holds.
     - run compact-3
   * - C15-7
     - The IR estimate of 0.9 to 1.0% holds, but the reason is the power
       density (61 mW over 18% less area, 0.80% x 1.22), not shorter paths.
       The power-grid analyzer gives 1.18% and 1.22% on the compact layout
       against 1.66% and 1.57% on the standard one (vectorless, same
       settings), so about 0.6% scaled to release 1.4's figure. The worst
       places are the stream input registers, not the register files. The
       grid counts are 73 M5 strap pairs, 28 M8 bundles and 18 VDD and 19
       VSS M9 straps.
     - note
     - The plan gives the density argument and the counts.
     - signoff-1.5a and signoff-1.5, ir check (0.49%)
   * - C15-8
     - Utilization by zone in the first compact layout: west 56%, strip 1
       54%, middle 55%, strip 2 64%, east 52%. The ingest logic spreads as
       planned.
     - note
     - None.
     - run compact-3
   * - C15-9
     - Rounding to the 0.432 um grid leaves the macros beside strip 1 4.17
       to 4.20 um from it, not 4.32 um. The stage flops still fit, in rows
       4.03 um long with a tap at each end.
     - minor
     - The plan states the measured clearance. Rounding away from the strip
       would move release 1.4's macros too.
     - floorplan report of run compact-9
   * - C15-10
     - 66 of the 292 C pins stand under the keep-out of an M5 strap and
       jog where they enter the core (57 in the standard layout).
     - note
     - None. They route clean.
     - run compact-3 (0 router violations)
   * - C15-11
     - At placement, ingest_a's worst path is 25 ps worse than in the
       standard layout (31.8 against 57.2 ps), beyond the 5 to 15 ps the
       plan expected, while nz_issue is 36 ps better.
     - note
     - The plan gives the measured budget by class.
     - run compact-place

Review of the 13-macro derivative
---------------------------------

The plan's section 13-macro derivative was reviewed before its layout against
the requirements, the Interface specification and the plan sections it builds
on (Memories, Floorplan, Power grid, Clock, Memory clock gating and Compact
derivative), in run review-1.6. The cases were worked through by hand and by
counts on the kit's LEF and Liberty views of the new masters, on the release
1.5 layout (final and power-grid DEF, clock tree and routing reports) and on
the flow scripts, RTL and benches that the section changes. Pin access was
counted against the track grids, the M5 straps and the via stacks of the
release 1.5 grid. Timing was estimated from the macro views and the cell
delays of release 1.5's routing report, and the static drop from the layer
resistances of the sign-off model. No synthesis, layout, timing or IR run of
the derivative was part of the review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M16-1
     - Pin access of the fakeram7_256x256 at x = 2.18 to 35.43 um, MY, y = 60.48 um. Its 523 pins lie on
       every third M4 track (0.144 um), 175 of them within 48 nm of an M2 rail. The 2.16 um halo has 45 M5
       tracks, but the strap pair at x = 36.496 (VSS) and 36.752 um (VDD) stands inside it and takes 11, which
       leaves 34. The halo has no rows and so no supply vias, and every escape crosses it on its own M4 track.
       The first pair in the rows (39.056 and 39.312 um) carries an M2 to M5 stack at every row boundary, whose
       24 nm M4 pads cut the 175 tracks near a rail. Those nets must reach their register or jog on M5 within
       the 1.4 um of rows before it (about 42 free M5 tracks), where the 512 line buffers (about 3.8 padded
       flops a row, 5.5 um deep) and the 266 input registers stand. The reserved M6 and M7 tracks do not touch
       M4 or M5, so the plan's claim is right. The A bitmap macro of release 1.5 has the same width, x
       position, orientation and strap positions, 521 pins on every M4 track and 768 flops on its nets, and it
       routed with no violations.
     - note
     - The plan cites the A bitmap macro as the proven case and gives the
       34 free M5 tracks of the halo.
     - routing stage of run 13macro-1 (no router violation)
   * - M16-2
     - A value paths at SS. Write path: a write-data register gives about 97 ps from clock to QN (SDFHx1 in
       the release 1.5 routing report), the macro needs 50 ps of setup and the register stands within about
       8 um of its pin, so the slack is about 1,000 - 33 - 50 - 97 - 5 = 815 ps, or about 750 ps with the
       macro clock 50 to 65 ps ahead at SS. Read path: 218 ps from the macro clock and 68 ps of setup at the
       line buffer, with 2 to 8 um of wire to the two flops of each bit (about 9 fF, 11 ps of output slew in
       the macro view, under 5 ps of wire delay), about 670 ps plus the lead. The longest wire of the class is
       the read address from issue (x = 41 to 47 um, y = 57.5 um in release 1.5) to the address register
       beside the address pins at y = 140 um, about 85 um or 15 to 20 ps. Nothing comes within 600 ps of the
       30 ps goal.
     - note
     - The plan gives the class as over 600 ps, from the typical-only
       macro views, and the read address as its longest wire.
     - run 13macro-1 and sign-off setup at SS (signoff-1.6)
   * - M16-3
     - Four levels above the leaf is the clock root for every macro. All nine leaves chosen for the macro
       gates in release 1.5 lie five buffers below the clk port, and the gates hang on level-3 nets
       (clknet_2_0__f_clk and clknet_leaf_7, 10, 11 and 16). Two levels more is clknet_0_clk, the net of the
       root BUFx24 at (107.0, 26.7) um, so all 21 gates would hang on the net that clocks every sink through
       unbuffered branches of up to 190 um (72 um from the nearest tap for the fakeram7_256x256's gate near
       (38, 144) um). The tree stage records that raising five register-file gates by one net cost 13 ps of
       setup at SS and added about as many hold cells on scan and register paths as it removed, and that going
       up until every macro met hold cost 17 ps. The worst path of release 1.5 (rbus_in[498] into the first
       bus stage, +30.6 ps on the flow's extraction) is captured through clkbuf_2_0__f_clk, the net that the A
       value and north-tier gates would leave. The north-tier register files are 42.4 to 47.8 ps late because
       their gates at y = 142 um hang on nets driven 70 to 85 um away, which more levels do not cure.
       "Other classes within 5 ps" and "about 1,300" hold cells are therefore not supported.
     - serious
     - The climb stops below the root buffer's net, and the levels are a
       setting by macro master: three for the A value and dense B
       macros, two for the others. Judged at the routing stage against
       two levels on the same placement (runs hold16-1 to hold16-6): the
       root net gave 2,181 hold cells, three levels below it 1,926, and
       with the tree's skew bound at 25 ps 858 to 868. Setup at SS stayed
       over +44 ps on the routed wires.
     - runs hold16-1 to hold16-6, 13macro-1
   * - M16-4
     - The plan bounds the lead by the 80 ps skew target "over every clock sink, macro clock pins included
       (53.8 ps in release 1.5)". Sign-off's skew check counts registers only (53.8 ps over 11,558 registers at
       SS, latency 201.9 to 255.6 ps), while the tree has 11,808 sinks. Counted the plan's way, the macro pins
       are already the earliest sinks (the A bitmap clock pin at 187.7 ps at SS on the routed tree), and a lead
       of 30 to 40 ps at FF, about 50 to 60 ps at SS, would give about 100 ps. The stated limit is either not
       the checked one or failed by the schedule.
     - minor
     - The project's skew check now counts the macro clock pins (21 in
       the derivative, 22 in release 1.5, where the figure stays 53.8 ps
       at SS). The A value pin came 42 ps before the earliest register at
       SS with its gate one level higher (87.2 ps in all, run hold16-3),
       so that gate is clocked through a BUFx12f (75.1 ps, run hold16-6).
     - make check-targets on hold16-3, hold16-6 and 13macro-1
   * - M16-5
     - The starting offsets and the margin do not support "under 100" per class. The tree stage report of
       release 1.5 gives the macro clock pins after their input registers at FF by +3.5 and +3.6 ps (A values),
       +10.0 and +11.1 ps (dense B), -4.7 ps (A bitmaps), -2.7 ps (pointers) and 4.2 to 47.8 ps for the
       register files (north tier 42.4 to 47.8, south tier 4.2 to 18.5), not 9 and 43 ps, and each figure is a
       median over the macro's inputs. The hold goal of +5 ps at FF on a 50 ps macro hold needs the macro
       clock 50 + 8 + 5 - (35 to 45) = 18 to 28 ps ahead of each input register, so a median lead of 30 ps
       leaves 2 to 12 ps for the spread of the input leaves. The 266 inputs of the fakeram7_256x256 come from
       at least 12 leaves at the tree stage's cluster size of 24.
     - minor
     - The plan takes the offsets of run trace-1.6 and gives the expected
       classes as counts on release 1.5's layout, judged by the hold
       report before routing in detail.
     - make hold-report by class (runs hold16-1 to hold16-6, 13macro-1)
   * - M16-6
     - Clock gate enable and read data with the macro clock ahead. For a gate clocked 50 to 100 ps (FF)
       ahead of its ce_q register, the enable setup at the ICG keeps over 650 ps at SS and its hold gains the
       lead. ce_q changes 97 ps (SS) after its own edge, 150 to 250 ps after the early gate clock rose, while
       the gate's latch is closed, so no glitch passes. The read data leaves the macro 218 ps after its clock
       in the view used at every corner, so hold at the line buffers is about 218 - 60 - 8 - 7 = +143 ps at FF.
       The line buffers and accumulator registers keep their clocks, so no downstream path loses hold, and the
       register files' read data is in the same position.
     - note
     - None. The figures rest on the typical-only macro views and are estimates.
     - sign-off hold at FF, tree stage timing report
   * - M16-7
     - The IR estimate holds, but for another reason at the worst place. Per unit area the macro load is the
       same (8 mW over 2,793 um2 against 4 mW over 1,404.5 um2), 13 M5 strap pairs cross the macro as crossed
       the pair (7 and 6), and each of its 109 VDD rails of 0.096 um carries about 105 uA, fed every 2.56 um,
       for about 13 uV along the rail. Each net has about 440 single-cut risers over the macro (13 straps by 34
       M8 straps), about 26 uA and 0.7 mV each at 28.2 ohm, and the M5 segments add about 0.1 mV, so the macro
       sees about 1 mV (0.14%) against release 1.5's 3.4 mV (0.49%) at the stream input registers. The
       section leaves out that 4,864 cells of release 1.5 stand where the new macro and its halo go (2,039 of
       ingest A, 814 of issue, 511 of the two wrappers and about 600 delay cells), among them 512 write-data
       flops clocked in every cycle, and move about 16 um east beside those stream input registers.
     - note
     - The plan names the worst place, shows the macro's own drop, and expects a rise of up to about a tenth
       of a point there, well inside 3%. The macro power comes from the locked limits and the cell power from
       typical-only views, so the figures are estimates.
     - sign-off IR check
   * - M16-8
     - The section does not cover the reduction bus, the worst path of release 1.5. All 303 rbus_in bits
       whose rows cross the A value band have their port delay cell (HB4xp67, 178.9 ps at SS on bit 498) at
       x = 2.3 to 22.6 um, 242 of them in the ingest channel. With the new macro and its halo over x = 0 to
       37.59 um, each of these cells moves east of 37.64 um into the rows of the line buffers and input
       registers, and the port drives about 37.6 um of M6 instead of about 21 um. The bus path had +30.6 ps on
       the flow's extraction against a goal of 30 ps at sign-off. About 100 A pins above the macro also reach
       their first registers over up to 35 um instead of up to 19 um.
     - minor
     - Give the bus and port classes for the derivative at placement, and count rows for the 303 delay cells
       beside the halo.
     - run 13macro-1 and sign-off setup at SS (signoff-1.6)
   * - M16-9
     - The macro clock gate check cannot check the derivative. Its locked bench binds the monitor to
       sram_256x128, sram_abmp, sram_tptr and rf_acc and expects exactly 22 named pins, among them
       u_aval_ram_0.u_macro.clk and u_aval_ram_1.u_macro.clk. In the 13-macro design sram_aval has no
       monitor, two expected pins are missing and 21 are watched, so the check fails, while its CI run reads
       rtl/ only and leaves the new wrapper's gate unchecked. The section does not mention the check.
     - serious
     - The derivative has its own bench of 21 gated pins beside the locked
       one (``make macro-gate OUTLINE=13macro``), seen failing on a
       wrapper whose gate is held open.
     - run rtl-1.6 (MACRO GATE PASS, 21 gates)
   * - M16-10
     - The selection is described for the design file only, which the flow does not read. Synthesis and the
       equivalence check take every file in rtl/ with no define and write build/synth, while the derivative's
       sign-off configuration expects build/synth_13macro. The Makefile accepts only the standard and compact
       outlines. The layout flow takes its macro masters from a fixed list of the four release 1.5 types, which
       selects the LEF, the Liberty and the power grid's macro connection, so the new masters would not link.
       The compact settings also carry two final-stage cell moves named after cells of release 1.5's netlist.
     - minor
     - ``OUTLINE=13macro`` selects the design file, synthesis folder,
       netlist, macro masters, sign-off configuration and pin reference,
       and its settings drop the compact cell moves.
     - CI (derivative design file, bench, placed-layout checks), run 13macro-1
   * - M16-11
     - The tile pointer wrapper is right. Ingest A writes {10'd0, 1, bitmap slot, first line, count}, so bits
       33:24 are 0 in every pointer, and issue reads bits 23:0 only. Returning 0 in bits 33:32 changes only
       what a never-written address returns (0 instead of unknown), which issue does not use. A mutant of that
       constant cannot be seen by any test.
     - note
     - None. A surviving mutant on those bits is equivalent and can be recorded as such.
     - bench and equivalence check of the derivative
   * - M16-12
     - The section gives the start area "with the floorplan run below", and no figure follows. From the
       release 1.5 netlist (16,520.9 um2, 62.1%) less 39.9 um2 of macros and about 4 um2 for ten fewer wrapper
       flops, the start is about 16,477 um2, 61.9% of the compact core, 1.5 points under the 63.4% that the
       checks hold within 2 points.
     - note
     - The plan gives the measured start area, 61.9%.
     - floorplan of run 13macro-1, check-floorplan
