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
