Scan-enable slew and the ECO stage
==================================

Sign-off run 2 (commit 5c7a7aa) failed only its electrical check, on one net of the scan_en buffer tree::

  fail slew/func/SS: 11 pins over; worst u_window_dp.a_stage[2][1]$_DFF_P_/SE 0.3914 ns (at most 0.32)

Cause
-----

Both modes hold scan_en and test_mode by case analysis (0 in func.sdc, 1 in shift.sdc). The flow's timer
then propagates no slew along their buffer trees, so every design repair in the flow saw 38 ps at the
scan-enable pins and passed over them. Sign-off checks the limits on those trees all the same, and found
rebuffer375 (an INVx1 driving 10 SE pins) too slow.

=========================  =============  ========================
Timer and parasitics       Case analysis  Worst SE slew at SS
=========================  =============  ========================
flow, its own SPEF         held           38.4 ps
flow, its own SPEF         free           398.7 ps (11 pins over)
flow, sign-off's SPEF      free           391.2 ps
sign-off                   held           391.4 ps
=========================  =============  ========================

The flow's extraction reads 7 ps more than sign-off's on this net, so case analysis alone hid the tree.

Fix
---

The routing stage frees scan_en and test_mode for its design repair on the global routes and holds them
again for timing repair. flow/eco.tcl is a scripted stage on the routed database that does the same with a
10% margin on every slew and capacitance limit, legalizes only new and resized cells, and routes the
touched nets again. It runs its repair and its detailed route in two sessions, because a detailed route in
the repair's session gave up with 4,261 violations, while the same database routed in a new session
closed to 0. On the old route it added 3 buffers and resized 3 inverters. After the rebuild with the new
routing stage it changed no cell, and it took up one 1.18 um stretch of M4 that the routing stage had left
on a clock trunk.

Result
------

==================================  =======================  =======================
Figure                              Before (5c7a7aa)         After (c578cce)
==================================  =======================  =======================
Worst slew at SS, sign-off          391.4 ps, 11 pins over   247.8 ps, 0 over
Setup WNS at SS, sign-off           +72.2 ps                 +36.2 ps
Hold worst at FF, sign-off          +6.5 ps                  +7.9 ps
Router violations                   0                        0
==================================  =======================  =======================

The setup margin halved because the new repair in the routing stage added 42 buffers and resized 30 cells,
after which placement, hold repair and routing came out differently. The worst path is in lane 6's adder
(addend[29] to mid_sum[19]).
