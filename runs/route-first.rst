Clock tree and routing
======================

The clock tree, routing, GDS and check stages were brought up on the stitched placement. Four tree
trials and three routing problems decided what flow/cts.tcl and flow/route.tcl now do. The figures in the
last table come from the rebuild of commit 33cbb2f with `make gds check-rules check-targets`, which took
3 minutes 48 seconds from the RTL at 8 threads.

Clock tree
----------

=====  ==========================================================  =====================================
Trial  Change                                                      Result
=====  ==========================================================  =====================================
1      macro clock pins hung on the leaf net with most of their    one leaf drove 8 register files 140 um
       input registers                                             away, macro latency 809 ps, hold -497 ps
2      only leaves within 25 um                                    hold +5.0 ps at FF after repair, but
                                                                   clock slew 119 ps at TT on 619 pins
3      clusters of at most 24 sinks in 25 um, slew aim 40 ps       flops fixed, leaves with macros 138 ps
4      a BUFx8 for each macro on its leaf buffer's input net       47 ps worst at TT, sign-off clocks pass
=====  ==========================================================  =====================================

The sign-off limit on clock-pin slew at the typical corner is 60 ps on ASAP7. In trial 2 the clusters of up
to 65 flops broke it at 619 pins. Each macro now gets a buffer of its own at the depth of the flops that
feed its inputs, so it is clocked with its launching registers and its pin sees a sharp edge.

Routing
-------

The first detailed route ended with 1,342 violations at x = 127.8 um, all at the pins of the bank 1
register files. Those macros (orientation R0) have their 24 nm pins on M5 tracks, and the router dropped
vias onto them next to the macros' M4 supply rails. M5 is now blocked over the macro pin columns during
detailed routing, and the route ends with 0 violations. Placing bank 1 so that its pin column falls between
M5 tracks, as bank 0's does, would cure this at the source and is left for the next floorplan change.

The router ran trunk segments on M4 and M5 (up to 24 um) although the global guides were on M6 and M7, so
the trunk nets are routed a second time with M6 as their lowest layer. Where M6 above a tree buffer is full
under the reduction-bus wires, the few signal nets there are taken up and routed again with the trunk.

Shift-mode hold failed by -39.9 ps at SS on scan_in to the first SI, and ten ports had no buffer. Repair
now runs with both modes loaded at SS and FF, and bare ports get a kept buffer. The routed wires took about
12 ps of hold slack from the global-route estimate on the reduction-bus inputs, so hold is repaired once
more on extracted wires (331 buffers).

Result
------

=========================================  ============================  =========
Item                                       Value                         Target
=========================================  ============================  =========
Router violations                          0                             0
Global-route overflow                      none                          none
Core-clock skew, SS / FF                   26.7 / 21.1 ps                80 ps
Insertion delay, SS / FF                   275.0 / 169.4 ps              350 ps
Utilization, start / routed                52.2% / 56.5%                 52% start
SLVT share                                 3.8% (2,069 of 54,791 cells)  28%
Reserved tracks, trunk layers, padding     0 / 0 / 0 violations          0
Equivalence of the routed netlist          proved                        proved
Scan shift on the routed netlist           17 of 17 chains               all
=========================================  ============================  =========

About 8,000 hold buffers were added, most on the 2,000 macro inputs (50 ps of hold at every corner) and on
the A, B and reduction-bus inputs, whose minimum input delay is 0 at the mean clock arrival.

Not checked here
----------------

The macro timing views are typical only, so every macro path figure is an estimate. The trunk rule lets
wire below M6 stand only as a jog of at most 1 um or within 3 um of a pin of the trunk net, because the tree
buffers' pins are on M1.
