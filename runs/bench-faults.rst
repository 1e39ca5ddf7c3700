Faults for the stream stop checks
=================================

The stop sweep of the bench (run ``stop=boundary``) finds the landing cycle of STREAM_EN = 0 from the probe
input's tready and checks that the landing lies between the write and the surely-landed cycle, and that the probe's
tready stays low after landing. Neither check had been seen to fail. Two deliberate RTL faults now stand in
``signoff/faults/`` and in the fault list of the sign-off configuration, each with ``fails = "bench"``.

==================  =================================================  ============================================
Fault               Change                                             Effect
==================  =================================================  ============================================
late_stop_landing   ring_node.sv keeps STREAM_EN high at the stream    the inputs close 126 cycles after the write,
                    inputs for 96 core cycles after it lands           past the surely-landed cycle (108 cycles)
reopen_after_stop   stream_input.sv raises tready for one cycle, 8     the probe reopens 8 cycles after landing and
                    cycles after STREAM_EN falls, while the input is   long before the stop is in force, with no
                    between packets and its source is idle             beat taken
==================  =================================================  ============================================

Both faults leave the data path alone. CONFIG_ACTIVE and the restart with STREAM_EN = 1 keep their timing, and no
run reported a mismatched C beat.

Run
---

Run faults-1 was ``signoff run signoff/spgemm_engine.toml --only faults -j 3 --out build/signoff/faults_1`` on the
working tree of commit aa24734, whose RTL and bench are those of 70f8a30. It took 9 min 8 s and ended with ``PASS faults 2 of 2 items passed, 547 s``. The
clean copy passed all 12 bench runs.

=====================  ===================  ===============================================================
Copy                   Bench runs failing   First messages
=====================  ===================  ===============================================================
clean                  0 of 12              none
late_stop_landing      9 of 12              stop monitor, then the landing check in ``stop=boundary``
reopen_after_stop      1 of 12              the probe check in ``stop=boundary``, 8 errors, nothing else
=====================  ===================  ===============================================================

The reopened input was caught only by the probe check, at every step of the sweep on both inputs::

  ERROR stop sweep on A at offset 60: tready of the probe input high again in cycle 23048 after landing

The landing was at cycle 23040, 30 cycles after the write. No other run failed, so this check is the only one
that sees an input reopen before STREAM_EN = 0 has surely landed.

The late landing was caught by the landing check in ``stop=boundary``::

  ERROR stop sweep on A at offset 60: no landing seen between the write (cycle 23010) and the surely-landed cycle 23118 (tready of B fell after cycle 23136)

The stop monitor had already reported ``s_axis_b_tready high between packets with STREAM_EN = 0 in force`` from
cycle 23118 on, and it alone failed the runs ``held``, ``core_reset``, ``ring_reset``, ``both_resets``, ``ring``,
``config_cut``, ``malformed`` and ``toggle`` (in ``toggle`` as a beat taken between packets). ``skid``, ``restart``
and ``workload`` passed. The bench prints 40 errors and counts the rest, so later steps of the sweep are not
shown.

Limits
------

The landing check cannot be the only check that catches a late landing. A landing in or after the surely-landed
cycle leaves the probe's tready high in that cycle, and the stop monitor reports it in the same cycle. A landing
between 10 and 11 ring_clk periods after the node executes the write comes before that cycle and falls to the
bench's check of the landing time in nanoseconds instead. That case was read from the bench and not run. The
check's other branch, a landing before the write, was not tried either, since no fault in the crossing can land a
value that the node has not yet executed.

Stop fault of release 1.3
-------------------------

The ECO configuration of release 1.3 has one fault of its own, stop_rule_1_2, which brings back the stop of
release 1.2 in the patched source copy: neither input takes a packet for the other once STREAM_EN = 0 has landed,
and STATUS shows each input's own boundary again. The fault is planted by its build command, which patches the
copy that make eco-sources writes, because the ECO's design description names that copy. In run signoff-1.3
the fault check passed (``PASS faults 1 of 1 items passed, 991 s``): the bench failed on the faulty copy, first in
all 12 runs, the workload run first, while every C beat of its case still matched:

::

  ERROR stop 1: B took 3 columns (3 begun) while the accepted A rows ask for 12
  ERROR STATUS reads 00000002, B_CLOSED without A_CLOSED or a bit that reads 0
