Cancellation near the flush threshold
=====================================

A one-line fault in the second half of the FP32 add passed every test of CI at b94ced3: in the flush compare of
a cancellation,

::

  assign cancel_underflow = ({3'd0, leading_zeros} + 8'd2) >= mid_exp;   // RTL
  assign cancel_underflow = ({3'd1, leading_zeros} + 8'd2) >= mid_exp;   // fault

the leading-zero count is 32 too large, so a sum that loses two leading bits or more is flushed to a signed zero
for result exponents 1 to 32 (results from 2^-126 up to 2^-94), which the RTL keeps. The result leaves the engine
as a C element, so the fault shows at the ports. The twelve bench runs of design.json pass with it (run cancel-2),
and a model of the fault changes no C beat of any case that they play (run cancel-5).

The test
--------

Case fp_cancel (``model/gen_cases.py``, seed 18, committed in ``tests/cases/fp_cancel``) ends each C element in
one cancellation of two bits or more, with the exact result at a chosen biased exponent:

- eight pairs that cancel by 2 to 8 bits (leading-zero counts 0, 1, 2, 3, 5 and 6; three leave a fraction that is not
  zero), at each biased exponent from -1 to 34;
- eight triples whose first two addends build a sum of up to 24 bits and whose third takes its top off, leaving 2
  to 21 leading zeros, at each biased exponent from 1 to 34.

Signs are random. The 560 scenarios fill 35 B columns, and each B column places its 16 scenarios so that every
column of C, and so every lane, meets each of them once. A row of diagonal A tiles (2^-60, 2^-40, 2^-70) adds the
addends in k order; a pair takes the last two tiles, so its cancellation is the element's last add. As
``python3 model/gen_cases.py fp_cancel`` prints it, the case has 7 A beats, 1,532 B beats and 1,120 C beats, and
26,880 products in 3,360 compute beats. Its c.hex holds 8,960 results: 256 signed zeros (exponents -1 and 0),
8,192 at exponents 1 to 32 and 512 at 33 and 34. The generator refuses a
scenario whose addends are not normal BF16, whose partial sum is not exact in FP32, or whose last add cancels by
less than two bits (run cancel-err-1).

Sign-off's bench takes twelve runs at most and all twelve are in use, and the bench's directed run plays a fixed
list of case names, so the case plays in a run of its own, +test=backpressure +seed=19 +case=fp_cancel, in the
project's simulator: ``make bench-extra``. ``make bench-extra-faults`` needs that run to pass, then plants each
fault of its list (``scripts/mutants/fp32_add_210.patch``) in a copy of the RTL and needs the run to end in the
bench's BENCH FAIL; a patch that does not apply, a crash or a run without a verdict stops it as an error. ``make
ci`` runs it for design.json and for design_13macro.json.

Sign-off's ``[[extra_bench]]`` was tried first (run xbench-1): with the fp_cancel run as an extra bench of the
same top, ``signoff run signoff/spgemm_engine_1ghz.toml --only lock,design,bench -j 8`` played only the twelve runs
of design.json (bench 16 of 16 items, none of them the extra run), and by sign-off's own description an extra
bench counts for coverage and mutants but not at a release. So no sign-off check that a ``[[fault]]`` can name
would play the run, and the configuration was left as signed off.

Runs
----

cancel-1, ``make bench-extra-faults`` and ``make bench-extra-faults OUTLINE=13macro`` at d09708f (4 threads, about
10 s each): the clean run passes, and the fault fails it for both design files::

  4464.500 ns backpressure: case fp_cancel: 1120 C beats compared, 0 mismatched
  BENCH PASS
  bench_runs: PASS test=backpressure,seed=19,case=fp_cancel

  503.500 ns ERROR case fp_cancel C tile 1 beat 0: element 0 80000000 expected 80800000 element 1 00000000
             expected 00800000 element 2 00000000 expected 00b00000 ...
  4464.500 ns backpressure: case fp_cancel: 1120 C beats compared, 1024 mismatched
  BENCH FAIL
  bench-extra-faults: scripts/mutants/fp32_add_210.patch caught

The 1,024 mismatched beats are those of the 32 C tiles with results at exponents 1 to 32.

cancel-2, the twelve runs of design.json with the fault planted (``tools/bench_runs.sh`` with the twelve plusargs
entries, project's simulator, 58 s): all twelve end in BENCH PASS. In sign-off's simulator (``signoff run
signoff/spgemm_engine_1ghz.toml --only design,bench -j 4`` on a copy of the working tree with the fault planted,
705 s): bench 16 of 16 items passed. This repeats what CI saw at b94ced3. Both ran on the working tree before
the commits; the RTL, bench, case files and design files that they read are those of d09708f::

  PASS  design       14 of 14 items passed, 11 s
  PASS  bench        16 of 16 items passed, 705 s


cancel-3, sign-off's simulator on the case: two copies of the same working tree whose design.json had run
+test=ring +seed=7 replaced by the fp_cancel run (copies only; the repository keeps its twelve runs), ``signoff run
signoff/spgemm_engine_1ghz.toml --only design,bench -j 4``, 705 s and 702 s. Without the fault: bench 16 of 16
items passed, "1120 C beats compared, 0 mismatched". With it: bench 15 of 16, the fp_cancel run failing with the
same first message and the same 1,024 mismatched beats as in the project's simulator::

  PASS  bench        16 of 16 items passed, 705 s                       (without the fault)
  FAIL  bench        15 of 16 items passed, 702 s                       (with it)
          fail run/test=backpressure,seed=19,case=fp_cancel: BENCH FAIL, after: 503.500 ns ERROR case fp_cancel
          C tile 1 beat 0: element 0 80000000 expected 80800000 element 1 00000000 expected 00800000 ...

cancel-4, three more faults of the same line, planted by hand in copies of the RTL (not committed) and played with
``tools/bench_runs.sh`` on the fp_cancel run. The first version of the case put each pair in the first two k
tiles, so the zero product of the third tile was added after the cancellation; a sum with exponent field 0 counts
as zero there, which hid results that were not flushed at exponent 0.

================================================  ==========================  ==========================
Fault on line 210                                 First version of the case   fp_cancel as committed
================================================  ==========================  ==========================
constant 2 read as 3 (flushes exponent 1)          caught                      caught, 60 beats
constant 2 read as 1 (keeps exponent 0)            passed                      caught, 26 beats
``>=`` read as ``>`` (keeps exponent 0)            passed                      caught, 26 beats
3'd1 in the extension (the fault above)            caught                      caught, 1,024 beats
================================================  ==========================  ==========================

cases-fail-2, the model test that compares the committed files of fp_cancel with the generator's output, run on a
copy of the case folder with one digit of c.hex changed: it returned ``['fp_cancel/c.hex']``, and ``[]`` on the
committed folder. ``python3 -m pytest -q model/test_model.py``: 56 passed.

cancel-5, a probe outside the repository: the reference model with its FP32 add replaced by one that flushes a
sum to the larger operand's signed zero where the exact result lies at least two binades below the larger operand
and at exponent 1 to 32, run on every case that gen_cases.py writes (the folders lines_wait and lines_wait_traffic
included). Only fp_cancel changes, in 1,024 of its 1,120 C beats, the beats that the RTL with the fault mismatched;
no other case changes in any C beat.

cancel-err-1, the error paths of the new checks, on the working tree before the commits: ``make
bench-extra-faults`` with ``BENCH_EXTRA_FAULTS`` set to a patch that drops a semicolon on line 210 stopped with
"bench_runs: ERROR ... simulator exit 1 and no verdict of a finished run" and "not caught (exit 2)", and with a
patch of a file that does not exist with "does not apply"; make stopped with Error 1 on each. The generator's
``cancel_addends`` refused a pair that cancels by one bit ("cancel by less than two bits"), a triple whose partial
sum needs 25 bits ("not exact in FP32") and, at exponent -1, addends below 2^-126, and accepted a valid pair.

ci-cancel-1, ``.ci/run`` on a fresh clone of d09708f with an empty HOME on this machine (78 min 30 s): every step
of ``make ci`` passed, ``bench-extra-faults`` for both design files included (the fault caught each time), and the
bench, coverage and mutant checks of sign-off passed as before. The clone stood where no lock could be compared,
so its lock check reads N/A; CI's own run compares it. The commits after d09708f change only documents and
records::

  56 passed in 2.99s
  PASS  bench        16 of 16 items passed, 1375 s
  PASS  coverage     3 of 3 items passed, 1378 s
  PASS  mutants      2 of 2 items passed, 1925 s
  bench-extra-faults: scripts/mutants/fp32_add_210.patch caught          (design.json)
  bench-extra-faults: scripts/mutants/fp32_add_210.patch caught          (design_13macro.json)
  PASS  bench        16 of 16 items passed, 582 s                        (13-macro derivative)
  PASS  placement    2 of 2 items passed, 10 s                           (early sign-off, each outline)

What is not covered
-------------------

- The fp_cancel run is not one of sign-off's bench runs, so sign-off's coverage and mutant checks do not count it
  and its release run does not play it; CI plays it in the project's simulator, and run cancel-3 played it once
  in sign-off's simulator on copies. An ``[[extra_bench]]`` entry would let coverage and mutants count it outside
  a release, but not the bench check or a release (run xbench-1); it was not added, so the signed-off
  configurations stay as they are.
- The case covers the flush of a cancellation, not the rounding path's flush (a sum that loses one bit, flushed
  when the larger operand's exponent is at most 1). cancel-6, a probe outside the repository, counted in the
  reference model the adds of every case in gen_cases.py's list that lose one bit with the larger operand at
  exponent 1 or 2: fp_special holds 8 at exponent 1, which the RTL flushes, and no case holds one at exponent 2,
  so a fault that moved that bound up by one would show in no case. No such fault was planted, and no case was
  added for it.
