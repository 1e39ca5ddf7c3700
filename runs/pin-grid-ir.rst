Macro pins on the routing grid and the M8 pitch
===============================================

Two changes were rebuilt from the floorplan with `make THREADS=4 route eco gds check-rules check-floorplan`
(about 3.5 minutes), first the macro placement alone and then with the new M8 pitch. The drop figures come
from `signoff run signoff/spgemm_engine.toml --only power,ir` on the second layout, against sign-off's last
whole run on the layout of commit bde0548. `--only ir` alone gave the same figures in about 5 minutes,
because it runs the workload and the power analysis that it needs.

Macro pins
----------

The routing stage blocked M5 over every macro's pin column, because the first detailed route had left
1,342 violations at the pins of the bank 1 register files. Their 24 nm M4 pins sat under M5 tracks, and a
via dropped onto such a pin has an M4 landing that reaches 13 nm from the macro's own supply rail beside the
pin (the rule is 24 nm). In every LEF the pin centres are 12 nm from the macro edge (18 nm on
fakeram7_64x256) and a multiple of 48 nm apart in y, so a macro origin on the 0.432 um grid put the pin
centre of every R0 macro on an M5 track.

A pin is now on the grid when its centre lies on an M4 track and halfway between two M5 tracks. No M5 track
then crosses the pin, and the router comes in along M4 from the first M5 track outside the macro. Every
macro was off that grid in x and on it in y.

====================  ===========  ============================  ========
Macros                Orientation  Pin centre past an M5 track   Moved
====================  ===========  ============================  ========
u_acc_rf_1_0 to 1_3   R0           0 nm                          -24 nm
u_aval_ram_1          R0           0 nm                          -24 nm
u_bden_ram_1          R0           0 nm                          -24 nm
u_tptr_ram            R0           0 nm                          -24 nm
u_acc_rf_0_0 to 0_3   MY           32 nm                         -8 nm
u_aval_ram_0          MY           40 nm                         +32 nm
u_bden_ram_0          MY           40 nm                         -16 nm
u_abmp_ram            MY           4 nm                          +20 nm
====================  ===========  ============================  ========

u_aval_ram_0 moves east, because the nearer grid point lies 16 nm outside the core. The floorplan reads the
M4 and M5 track grids from the design, and the M5 blockage is gone from the routing and ECO stages. Without
it, every detailed route of both stages ended with 0 violations, on the old grid and on the new one. The
first pass started from 5,361 violations in its first iteration (5,423 on the new grid), against 5,250 with
the blockage.

The floorplan check has a new item, macro_pin_grid, which tests every signal pin of every macro. On the
placed DEF before the change it failed all 14 macros. It also failed on copies of the new placed DEF with
u_acc_rf_1_1 moved 24 nm east (a pin centre on an M5 track) and with u_tptr_ram moved 24 nm north (off the
M4 tracks as well), and the run exited with status 1 both times.

Supply drop
-----------

Sign-off's last whole run read 2.59% on VDD and 2.98% on VSS (limit 3%), both at the register file
u_acc_rf_1_1. Sign-off gives each register file 6.5 mW (its Liberty power plus the 1.5 mW that the limits add),
about 9.3 mA in an 8.36 um column that only three M5 straps of each net cross. Its current then rises to
M8 through the risers over it, and each riser is three single cuts. The drop at u_acc_rf_1_1 on VSS was
split as follows, from the segment currents in sign-off's ir/VSS.current.csv and the resistances of its
model.

==================================================  =============  =============
Part of the path                                    10.24 um M8    5.12 um M8
==================================================  =============  =============
Risers over the macro                               18             39
Current of the busiest riser                        0.45 mA        0.23 mA
Riser, V5 + V6 + V7 (28.2 ohm)                      12.8 mV        6.5 mV
M8 strap from that riser to the M9 strap (2.4 um)   4.8 mV         2.4 mV
The rest: M5 strap, M4 to M5 vias, macro rails      3.3 mV         1.8 mV
Worst drop                                          20.9 mV        10.7 mV
==================================================  =============  =============

Multi-cut risers were not used, because a second V6 cut widens the M6 or the M7 landing into wide metal
beside a reserved track. The M8 bundle pitch was halved to 5.12 um instead, which doubles the risers
everywhere and halves the current in each M8 strap. Each new strap takes the middle free M6 track of its
window, where its risers stand.

==========================  ==========================================  ==========================================
Figure                      Before (bde0548, whole sign-off)            After (--only power,ir)
==========================  ==========================================  ==========================================
VDD worst drop              2.59%, 18.1 mV at u_acc_rf_1_1              1.33%, 9.3 mV at u_acc_rf_1_2
VSS worst drop              2.98%, 20.9 mV at u_acc_rf_1_1              1.53%, 10.7 mV at u_acc_rf_1_1
Power                       109.1 mW                                    109.5 mW
Router violations           0 (with the M5 blockage)                    0
Setup WNS at SS, flow       +28.1 ps                                    +33.3 ps
Hold worst at FF, flow      +12.6 ps                                    +10.0 ps
Design area                 18,316 um2                                  18,282 um2
==========================  ==========================================  ==========================================

.. image:: ../doc/images/ir_drop_before.png

.. image:: ../doc/images/ir_drop.png

The pictures are drawn by scripts/ir_map.py from sign-off's node voltages (ir/VDD.voltage.csv and
ir/VSS.voltage.csv), on a scale that ends at the 3% limit. Each macro is filled with the drop at its own node.

Not checked here
----------------

The pitch of 5.12 um was preferred to four straps a bundle at 10.24 um, and a 0.2 um M8 strap was
rejected, from trial solves of the drop outside the project's flow; only the chosen grid was judged by
sign-off here, so those trials carry no figure. The whole sign-off came later, on the merged layout of the
closure record (signoff-5), and passed. At the time of this record no whole sign-off was run on the new
layout. `--only macros,grid,routing,drc` passed on it, and so did
`make check-targets`, but LVS, antenna, equivalence and sign-off's timing are still to come. The timing
figures above are the flow's own.
