First sign-off runs
===================

The whole sign-off command ran twice on layouts rebuilt from a clean build folder with
`make gds views check-rules check-targets equiv-final scan-shift-final`, at 8 threads.

Run 1, commit d494369
---------------------

27 of 29 judged checks passed in 18 minutes. Two failed::

  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 971 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
        u_ring_reset_sync.u_sync.sync_meta_q (ring_clk), rst_n (asynchronous) to u_window_dp.valid[6] (clk), ...
  FAIL  record       (no runs/signoff.csv yet)

Of the 971 crossings, 828 ran from rst_n straight to registers all over the core. Synthesis had folded the
test-mode bypass of the core reset synchronizer (rst = test_mode ? ~rst_n : synchronized reset) into the
reset logic of each register, as AO32 and OA222 terms in which test_mode held at 0 masks rst_n logically
but not structurally, so the crossing search followed the pin past its synchronizer. The ring reset had
kept its AND gate, whose output is constant in functional mode, and showed one proper crossing. The other
entries were the handshake synchronizers and their held data, which had no [[crossing]] entry yet.

The bypass is now an instantiated AND2 of test_mode and the inverted pin, kept by synthesis, so rst_n
reaches only its synchronizer and that gate (commit 286aaee, which also freezes the RTL). The
configuration lists both reset synchronizers (functional mode only, since the pins pass through in shift
mode), the five handshake request and acknowledge synchronizers, and the snapshot and configuration data
as qualified crossings, each with its reason.

Run 2, commit 5c7a7aa, with --record
------------------------------------

27 of 28 judged checks passed in 17 minutes, crossings included (7 of 7), and the figures were written to
runs/signoff.csv. One check failed::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 11 pins over; worst u_window_dp.a_stage[2][1]$_DFF_P_/SE 0.3914 ns (at most 0.32)
        fail slew/shift/SS: 11 pins over; worst u_window_dp.a_stage[2][1]$_DFF_P_/SE 0.3914 ns (at most 0.32)

All eleven pins hang on one net of the scan_en buffer tree (driver rebuffer375). The main figures of both runs (run 1's report was overwritten by run 2, so
only its summary line was kept):

===========================  =================  =================
Figure                       Run 1 (d494369)    Run 2 (5c7a7aa)
===========================  =================  =================
Synthesized cells            40,695             40,056
Setup slack, SS              +85.5 ps           +72.2 ps
Hold slack, FF               +8.7 ps            +6.5 ps
Core-clock skew              not kept           39.1 ps
Clock latency (mean)         not kept           233 ps
Power (workload)             109.5 mW           109.2 mW
Static IR drop               not kept           2.98% (20.9 mV)
Products per cycle           7.865              7.865
Reduction-bus latency        2 cycles           2 cycles
DRC / router violations      0 / 0              0 / 0
===========================  =================  =================

The power and IR figures are estimates, because the macros' power is their typical-only Liberty plus the
figures the specification gives for IR analysis. The IR drop is within 0.02 points of its 3% limit.

Not covered
-----------

The DRC deck ran on 75 of the die's 374 windows, as sign-off draws them. The 14 macros are black boxes in
LVS and DRC, because the kit has no layout for them.
