Mutant survivors
================

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. The first run
with the twelve bench runs caught 25 of 30 (the bar is 26) and passed the control group. The survivors were
answered with new directed cases in the directed runs: fp_align (sums whose exponents differ by 23 to 31 in
every column, ties included), fp_round_overflow (sums at exponents 253 and 254 that round up to infinity or
stay finite) and b_ahead (dense A tiles against a B column with 22 matching tiles). The check then caught
27 of 30 and 20 of 20 in sign-off run signoff-3. After the RTL changes of the closure record the draw
gave the same three survivors (the slot_room line moved from 382 to 249) and one control survivor, so
signoff-5 caught 27 of 30 and 19 of 20.

=========================================  ===================  ==========================================
Mutant                                     After the new cases  Reason
=========================================  ===================  ==========================================
fp32_add.sv:83, lane 5, alignment limit    caught               fp_align in +test=directed +seed=3
sram_abmp.sv:24, read enable stuck at 1    set aside by the     the extra reads are never captured, so
                                           check                only the macro's pins change while idle
fp32_add.sv:192, lane 6, mid_exp >= 253    survives             see below
ingest_b.sv:249, slot_room stuck at 1      survives             see below
isect_sched.sv:159, ~column_open_q         survives             see below
stuck at 1
=========================================  ===================  ==========================================

The constant 253 in the second half of the FP32 add is used only when the sum carries and its rounding then
carries again. For an exponent E the sum is at most 2^24 - 1 units of 2^(E-149), while the second carry
needs 2^24 - 1/2 units, so no finite pair of operands reaches that branch, and operands with exponent 255
give NaN or infinity before it.

A dense B slot is held only while its pair is in the expansion (at most one), the event register (one), the
scheduler's issue queue (two), the issue pair queue (four) or the two cycles before its slot is freed (one).
At most 9 of the 16 slots are therefore ever in use, so slot_room is never 0 and the mutant changes nothing.
b_ahead passes with the mutant in place. That the count reaches 9 was not shown by simulation.

The third mutant clears the free bit of the allocated C slot again on later events of an open column. The
bit was already cleared at the column's first event and is set again only by the drain's slot_free, which
comes after the column's token, its last event, so the extra clear never changes the bit.

The control survivor of signoff-5 holds prepare at 1 in the logic of u_nz_issue.pair_cslot_q
(nz_issue.sv:508). pair_cslot_q then loads buffer_cslot_q[scan_buffer_q] on every cycle of a pair as well as
at its start. That buffer stays busy until its last emit_first, so its C slot cannot change while the pair is
active, and the loaded value is the same. On the RTL before the change the check set this mutant aside as
equivalent, when its own proof ended in 6.8 s. On the new RTL that proof reached its time limit without a
verdict. A separate
sequential equivalence proof of the original and the mutated nz_issue (free inputs, registers starting at
zero, clock gates taken as enables with scan_en at 0) found them equal in 0.76 s, and a mutant that reads
the other buffer gave a counterexample at frame 15 under the same set-up. No test can catch it, so none was
added.

Control survivor of release 1.2
-------------------------------

``make bench`` on the folded RTL (run bench-1.2, the RTL of 70f8a30) caught 27 of 30 mutants and 19 of 20 in control logic (mutant check 860 s).
The three survivors above are unchanged, mutant 109 was set aside by the check's rule without a proof, and
the only control survivor is mutant 111 at ingest_a.sv:227, the same place as in the release 1.1 draw. The draw
holds at 1 the select of the WAIT_MARKER and HEADER arm of row_full_next. The header branch's value of
row_full_next is then taken in every state but OCCUPANCY, so in VALUES or DISCARD a head beat with tuser = 1
clears row_full_q. The mutant's own proof in the check ran out of time. The Stream stop ECO record (section
Checks) read this mutant as row_full_next stuck at 1 inside the header branch and took it to be equivalent
without a proof. That reading is the second patch below, which differs at once.

The proof compares the original ingest_a with a copy that carries the mutant as an RTL patch
(scripts/mutants/ingest_a_111.patch), with ``make mutant-proof``. Each side is written as a reference and as a
netlist whose synthesis proved it equal to its RTL. The mutant's netlist is then proved against the original's
reference, and the original's netlist against the mutant's, with free inputs, rst held for the first two clk
cycles, registers without a reset free at power-up, clock gates taken as enables and scan_en at 0. Only two
passes make the mutant equal.

========================================  ===============================================  ============
Patch                                     Result in both directions                        Time
========================================  ===============================================  ============
ingest_a_rewrite.patch (equal rewrite)    equal, both passed                               4 s
ingest_a_row_full_set.patch (row_full     differ, abmp_wr_en at frame 16 and a_error at    5 s
set when a header is taken)               frame 18
ingest_a_111.patch (mutant 111)           differ, abmp_wr_data at frame 84,478 and         13 min 19 s
                                          abmp_wr_en at frame 1,486 (budget 600 s each)
ingest_a_111_discard.patch (mutant 111    no answer, no relation found, then the budget    27 min 34 s
in DISCARD only)                          of 1,200 s ran out
========================================  ===============================================  ============

Mutant 111 is therefore not equal to the original (run mutant-111). A first forward run with a budget of 300 s gave no answer.
``make mutant-witness`` shows the difference on a single A row in 344 cycles
(scripts/mutants/ingest_a_111_witness.sv). Fifteen full tiles and one of 10 lines fill 250 of the 256 lines, the
17th tile needs 16 more and is taken as empty, one of its value beats carries tuser = 1, and the 18th tile needs
6 lines. The original drops the 18th tile as the interface specification requires for a row over capacity, while
the mutant writes its bitmap::

  witness: outputs part in cycle 344 after 286 beats (abmp_wr_en 0 against 1, tptr_wr_en 0 against 0)

With the same row and no tuser in the values, or with the original in place of the mutant, the outputs agree.
The bench never sends tuser = 1 on a value beat of a row over capacity, which the specification forbids to the
source but says the engine ignores. A directed case with such a row followed by a tile that fits would catch the
mutant, but the bench and its cases are locked in this release, so none was added.

The variant that clears row_full_q in DISCARD only is equal by reasoning: every way from DISCARD to OCCUPANCY
takes a header that clears row_full_q, and the checks that read it are registered again before the first tile is
taken. The equivalence checker found no relation between the registers for it, so an undecided
proof of a change that makes a register differ only where it is not read says nothing about the change.

Draw of release 1.3
-------------------

Run signoff-1.3 drew the mutants again on the patched RTL of release 1.3 with the patched bench. It caught 26 of
30 over all modules (24 by a failing run and 2 by a hang; 2 were proved equivalent and 2 set aside by the check's
rule and drawn again) and 19 of 20 in control logic (16 failed, 3 hung, 1 proved equivalent). Both bars pass.

=============================================  ==========================================================
Survivor                                       Answer
=============================================  ==========================================================
isect_sched.sv:159, ~column_open_q stuck at 1  as before: the extra clear never changes the bit in the
                                               engine; alone the module differs (evt_ready at frame 24),
                                               because free inputs may free a slot of an open column
fp32_add.sv:192, constant 253 with bit 1       as before: no finite sum reaches the branch; the whole
inverted                                       engine gave no answer in 646 s, the adder alone in mode
                                               settled gave no answer
ingest_b.sv:258, slot_room stuck at 1          as before: at most 9 of the 16 slots are ever in use
spgemm_engine.sv:326, ~a_beats_held stuck at   new, not equivalent: B_CLOSED would show while the A input
1 in B_CLOSED                                  still holds beats of a packet that waits for lines, and then
                                               fall when that row asks for columns. No stop of the bench
                                               lands there with B already holding all its columns; a
                                               directed stop for it was not written before the release run
nz_issue.sv:508, prepare stuck at 1 (control)  the same mutant as number 109 of signoff-5, proved equal by
                                               the separate proof above; nz_issue is unchanged in 1.3
=============================================  ==========================================================

The proofs of the three older survivors were run with ``make mutant-proof`` on the patched copy
(``MUTANT_RTL=build/eco/src/rtl``, patches in scripts/mutants/), run mutant-1.3: isect_sched alone differs at
evt_ready in frame 24 in both directions, the whole engine with the fp32_add mutant (``MUTANT_CLOCK``, ``MUTANT_RESET``
for the top, 8 reset cycles, 900 s budget) ended with exit 2 after 646 s in the forward direction and was stopped
in the backward one, and the adder alone in mode settled (8 ticks) ended with exit 2 forward and was stopped
backward. Top-level runs of the other two were started with a 900 s budget in the same session and ended without an answer where they finished, but their source copy was not recorded, so run mutant-1.4 below repeats them. Capacity_marker catches control mutant 111 of
the earlier draws (run cases-1: BENCH FAIL with the mutant, at C tile 0 beat 6 of the case, and BENCH PASS
without it), which the new draw does not hold.

Top-level proofs of the older survivors
---------------------------------------

Run mutant-1.4 compared the isect_sched and slot_room mutants with the whole engine on the folded RTL of release
1.3 (``MUTANT_RTL=rtl``), with ``make mutant-proof MUTANT_MODULE=spgemm_engine THREADS=4 MUTANT_WALL_S=1800``.
Both clocks (clk and ring_clk) were given, rst_n and ring_rst_n were held low for 8 cycles, scan_en was held at 0,
and each direction had 4 threads and a budget of 1,800 s. The isect_sched patch applies as it is, and the
slot_room patch applies 7 lines lower without a change. Synthesis proved its own netlist equal to the RTL on
every side.

==========================================  ========================  ========================  ============
Patch                                       Forward                   Backward                  Time
==========================================  ========================  ========================  ============
isect_sched_159.patch (isect_sched.sv:159)  no answer after 1,222 s   no answer after 1,214 s   40 min 49 s
ingest_b_slot_room.patch (ingest_b.sv:258)  no answer after 1,230 s   no answer after 1,306 s   42 min 28 s
==========================================  ========================  ========================  ============

Neither mutant is shown to be equal to the original, and neither is shown to differ, so both stay open. In every
direction the equivalence checker stopped its search for a relation between the registers before the budget ran
out. It found no run from the reset in which an output differs. For isect_sched the points left open are the
eight bits of cslot_free_q, which the mutant changes, so the difference that the module alone shows at evt_ready
in frame 24 was not reached from the engine's reset. For slot_room, synthesis drops slots_used_q from the mutant,
because slot_room no longer reads it, and the bound of 9 slots that the proof needs then has no register to pair
with. Both survivors still rest on the reasoning above. The checker suggested that the proofs might close if
registers without a reset were chosen after the reset, and that weaker claim was not run. The machine was shared
with other jobs, so the processor time per direction ranged from 1,727 s to 4,066 s.

Survivor 19 of the release 1.3 draw
-----------------------------------

Case lines_wait puts a row that fills all 256 value lines ahead of a one-tile row, so the second row's last beats
wait in the A input while the first row's column is computed. Its run (``+test=backpressure +seed=19
+case=stream_stop +cases=tests/cases/lines_wait +stops=1 +traffic_seed=12 +ring_vary``) makes one stop in that
case's traffic. At 1.0 ns the stop lands 604 cycles into the case with the second row waiting, B holds every
column of the arrived rows 3,384 cycles later, and the A input holds the row for another 4,072 cycles. Run
case-19-1 built the locked bench with the sign-off's simulator on the RTL and on a copy with
``scripts/mutants/spgemm_engine_326.patch``:

=============  ======  =========================  =======================================================
RTL            Period  STATUS reads               Result
=============  ======  =========================  =======================================================
as written     1.0     0 x21, 1 x23, then 3       BENCH PASS
as written     1.111   0 x24, 1 x25, then 3       BENCH PASS
mutant         1.0     0 x21, then 3              BENCH FAIL, "B took 102 columns (102 begun) while the
                                                  accepted A rows ask for 103"
mutant         1.111   0 x24, then 3              BENCH FAIL, the same message
=============  ======  =========================  =======================================================

The twelve runs of design.json pass with and without the mutant. The bench loads the cases of its stops by
fixed names, so folder lines_wait holds the new case under the name key_distance, next to copies of
stream_stop, pointer_race and slot_reuse, the pool case that the bench has drawn in every run of the sign-off's
simulator. Sign-off takes twelve runs from design.json at most, so in release 1.4 the run stood as an extra bench
run in the 1 GHz configuration. It counted for coverage and mutants, but not at a release, where the draw is
judged on the twelve runs alone.

From release 1.5 the stop is one of the twelve runs. The config_cut run reads case folder lines_wait_traffic,
which model/gen_cases.py writes: copies of the cases that the run plays, except key_distance, which is the
lines_wait rows followed by the unchanged key_distance rows. ``+stops=25`` gives that last play one more stop,
which lands in the lines_wait rows, and every earlier play keeps its stops. Run stop19-1 (``signoff run --only
lock,design,bench,coverage,mutants`` on the 1 GHz configuration without the extra run, at 75be8a7) passed all
twelve runs and caught mutant 19 in the config_cut run with the same message, 27 of 30 mutants against 26 before on
the same draw, 19 of 20 control mutants, lines 96.85% and branches 93.90% as before. The three stop faults still
fail all twelve runs. The kill depends on where that stop lands: with the same extension, 10 of the 12 runs catch
the mutant at 1.0 ns, and the earlier scan of traffic seeds caught it about three times in four.
